// ============================================================================
// lookup_encode.sv — SECDED encoder built of separate parity trees
// ============================================================================

module lookup_encode #(
  parameter int K = 32,
  parameter int C = router_pkg::secded_checks(K)
) (
  input  logic [K-1:0]   data,
  output logic [K+C-1:0] code
);

  localparam int R = C - 1;

  typedef logic [R:0][K-1:0] mask_t;

  // same code as secded_enc, row R being the overall parity folded onto
  // the data bits whose position has an even number of ones
  function automatic mask_t check_masks();
    mask_t masks;
    int    position;
    int    ones;
    position = 0;
    for (int i = 0; i < K; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      ones = 0;
      for (int j = 0; j < R; j++) begin
        masks[j][i] = ((position >> j) & 1) != 0;
        if (masks[j][i]) ones++;
      end
      masks[R][i] = (ones % 2) == 0;
    end
    return masks;
  endfunction

  localparam mask_t MASKS = check_masks();

  // Each check bit is its own tree of LUT cells. Encoders of several widths
  // over the same window data would otherwise share terms, and synthesis
  // chains the narrow codes into the wide ones.
  logic [R:0] checks;

  for (genvar j = 0; j <= R; j++) begin : g_check
    lookup_parity #(.W(K), .MASK(MASKS[j])) u_tree (
      .bits   (data),
      .parity (checks[j])
    );
  end

  assign code = {checks, data};

endmodule
