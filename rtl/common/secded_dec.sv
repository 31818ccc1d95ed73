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

  typedef logic [K-1:0][R-1:0] position_t;
  typedef logic [(1 << R) - 1:0] range_t;

  function automatic position_t data_positions();
    position_t positions;
    int        position;
    position = 0;
    for (int i = 0; i < K; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      positions[i] = R'(position);
    end
    return positions;
  endfunction

  // Syndromes that name a bit of the word, held as a table so that the range
  // check maps to a small LUT function rather than a carry chain.
  function automatic range_t word_positions();
    range_t in_word;
    for (int v = 0; v < (1 << R); v++) in_word[v] = v <= K + R;
    return in_word;
  endfunction

  localparam position_t POSITIONS = data_positions();
  localparam range_t    IN_WORD   = word_positions();

  logic [K+C-1:0] recoded;
  logic [R-1:0]   syndrome;
  logic           overall;
  logic [K-1:0]   error_pattern;

  // syndrome
  secded_enc #(.K(K), .C(C)) u_enc (
    .data (code[K-1:0]),
    .code (recoded)
  );

  assign syndrome = code[K+R-1:K] ^ recoded[K+R-1:K];
  assign overall  = ^code;

  // correction
  for (genvar i = 0; i < K; i++) begin : g_fix
    assign error_pattern[i] = overall && syndrome == POSITIONS[i];
  end

  assign data          = code[K-1:0] ^ error_pattern;
  assign corrected     = overall && IN_WORD[syndrome];
  assign uncorrectable = (!overall && syndrome != '0) || (overall && !IN_WORD[syndrome]);

  // only the check bits of the re-encoded word are used
  logic unused;
  assign unused = ^{recoded[K+C-1], recoded[K-1:0]};

endmodule
