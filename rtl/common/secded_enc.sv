// ============================================================================
// secded_enc.sv — extended Hamming encoder, {parity, checks, data}
// ============================================================================

module secded_enc #(
  parameter int K = 32,
  parameter int C = router_pkg::secded_checks(K)
) (
  input  logic [K-1:0]   data,
  output logic [K+C-1:0] code
);

  localparam int R = C - 1;

  typedef logic [R:0][K-1:0] mask_t;

  // Data bit i sits at the i-th codeword position that is not a power of two.
  // Row R is the overall parity folded onto the data: a bit takes part when
  // its position has an even number of ones, so the parity is one flat XOR
  // rather than a second tree behind the check bits.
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

  logic [R:0] checks;

  for (genvar j = 0; j <= R; j++) begin : g_check
    assign checks[j] = ^(data & MASKS[j]);
  end

  assign code = {checks, data};

endmodule
