// ============================================================================
// secded_dec.sv — extended Hamming decoder with single-bit correction
// ============================================================================

module secded_dec #(
  parameter int K = 32,
  parameter int C = router_pkg::secded_checks(K)
) (
  input  logic [K+C-1:0] code,
  output logic [K-1:0]   data,
  output logic           corrected,
  output logic           uncorrectable
);

  localparam int R = C - 1;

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

  logic [K-1:0] stored_data;
  logic [R-1:0] stored_checks;
  logic [R-1:0] syndrome;
  logic         overall;

  assign stored_data   = code[K-1:0];
  assign stored_checks = code[K+R-1:K];

  always_comb begin
    syndrome = stored_checks;
    for (int j = 0; j < R; j++)
      for (int i = 0; i < K; i++)
        if (((position(i) >> j) & 1) != 0) syndrome[j] = syndrome[j] ^ stored_data[i];
    overall = ^code;
  end

  // flip the data bit that the syndrome names
  always_comb begin
    data = stored_data;
    for (int i = 0; i < K; i++)
      if (overall && syndrome == R'(position(i))) data[i] = ~stored_data[i];
  end

  // a syndrome past the last position is a multiple error
  logic beyond;
  assign beyond        = 32'(syndrome) > K + R;
  assign corrected     = overall && !beyond;
  assign uncorrectable = (!overall && syndrome != '0) || (overall && beyond);

endmodule
