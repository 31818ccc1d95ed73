// ============================================================================
// lookup_encode.sv — SECDED encoder with precomputed check masks
// ============================================================================

module lookup_encode #(
  parameter int K = 32,
  parameter int C = router_pkg::secded_checks(K)
) (
  input  logic [K-1:0]   data,
  output logic [K+C-1:0] code
);

  localparam int R = C - 1;

  // Same code as secded_enc, with the position search done once per bit
  // rather than inside the check loops, which keeps elaboration of wide
  // words fast.
  typedef logic [R-1:0][K-1:0] mask_t;

  function automatic mask_t check_masks();
    mask_t masks;
    int    position;
    position = 0;
    for (int i = 0; i < K; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      for (int j = 0; j < R; j++) masks[j][i] = ((position >> j) & 1) != 0;
    end
    return masks;
  endfunction

  localparam mask_t MASKS = check_masks();

  logic [R-1:0] checks;

  for (genvar j = 0; j < R; j++) begin : g_check
    assign checks[j] = ^(data & MASKS[j]);
  end

  assign code = {^{checks, data}, checks, data};

endmodule
