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

  // data bit to codeword position
  function automatic int position(input int index);
    int pos, seen;
    pos  = 0;
    seen = -1;
    while (seen < index) begin
      pos++;
      if ((pos & (pos - 1)) != 0) seen++;
    end
    return pos;
  endfunction

  logic [R-1:0] checks;
  logic         parity;

  always_comb begin
    checks = '0;
    for (int j = 0; j < R; j++)
      for (int i = 0; i < K; i++)
        if (((position(i) >> j) & 1) != 0) checks[j] = checks[j] ^ data[i];
    parity = ^{checks, data};
  end

  assign code = {parity, checks, data};

endmodule
