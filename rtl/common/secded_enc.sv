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

  typedef logic [R-1:0][K-1:0] mask_t;

  // data bit i sits at the i-th codeword position that is not a power of two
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
