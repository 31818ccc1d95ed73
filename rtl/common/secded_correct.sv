// ============================================================================
// secded_correct.sv — SECDED correction from syndrome and parity
// ============================================================================

module secded_correct #(
  parameter int K = 32,
  parameter int C = router_pkg::secded_checks(K)
) (
  input  logic [C-2:0] syndrome,
  input  logic         overall,
  output logic [K-1:0] error_pattern,
  output logic         corrected,
  output logic         uncorrectable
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

  for (genvar i = 0; i < K; i++) begin : g_fix
    assign error_pattern[i] = overall && syndrome == POSITIONS[i];
  end

  assign corrected     = overall && IN_WORD[syndrome];
  assign uncorrectable = (!overall && syndrome != '0) || (overall && !IN_WORD[syndrome]);

endmodule
