// ============================================================================
// lookup_decode.sv — SECDED decoder with zero to two register stages
// ============================================================================

module lookup_decode #(
  parameter int K      = 32,
  parameter int STAGES = 1,
  parameter int C      = router_pkg::secded_checks(K)
) (
  input  logic           clk,
  input  logic [K+C-1:0] code,
  output logic [K-1:0]   data,
  output logic           corrected,
  output logic           uncorrectable
);

  localparam int R = C - 1;

  typedef logic [K-1:0][R-1:0] position_t;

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

  localparam position_t POSITIONS = data_positions();

  // syndromes that name a bit of the word, as a table so the range check is
  // a small LUT function rather than a carry chain
  typedef logic [(1 << R) - 1:0] range_t;

  function automatic range_t word_positions();
    range_t in_word;
    for (int v = 0; v < (1 << R); v++) in_word[v] = v <= K + R;
    return in_word;
  endfunction

  localparam range_t IN_WORD = word_positions();

  logic [K+C-1:0] recoded;
  logic [K-1:0]   data_in;
  logic [R-1:0]   syndrome_in;
  logic           overall_in;
  logic [K-1:0]   data_fix;
  logic [R-1:0]   syndrome_fix;
  logic           overall_fix;
  logic [K-1:0]   error_pattern;
  logic [K-1:0]   data_out;
  logic           corrected_out;
  logic           uncorrectable_out;

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------
  lookup_encode #(.K(K)) u_enc (
    .data (code[K-1:0]),
    .code (recoded)
  );

  assign data_in     = code[K-1:0];
  assign syndrome_in = code[K+R-1:K] ^ recoded[K+R-1:K];
  assign overall_in  = ^code;

  if (STAGES >= 2) begin : g_split
    always_ff @(posedge clk) begin
      data_fix     <= data_in;
      syndrome_fix <= syndrome_in;
      overall_fix  <= overall_in;
    end
  end else begin : g_joined
    assign data_fix     = data_in;
    assign syndrome_fix = syndrome_in;
    assign overall_fix  = overall_in;
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < K; i++) begin : g_fix
    assign error_pattern[i] = overall_fix && syndrome_fix == POSITIONS[i];
  end

  assign data_out          = data_fix ^ error_pattern;
  assign corrected_out     = overall_fix && IN_WORD[syndrome_fix];
  assign uncorrectable_out = (!overall_fix && syndrome_fix != '0) || (overall_fix && !IN_WORD[syndrome_fix]);

  if (STAGES == 0) begin : g_comb
    assign data          = data_out;
    assign corrected     = corrected_out;
    assign uncorrectable = uncorrectable_out;
  end else begin : g_reg
    always_ff @(posedge clk) begin
      data          <= data_out;
      corrected     <= corrected_out;
      uncorrectable <= uncorrectable_out;
    end
  end

endmodule
