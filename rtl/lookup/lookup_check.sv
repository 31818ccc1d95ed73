// ============================================================================
// lookup_check.sv — shared SECDED decoder with optional register stages
// ============================================================================

module lookup_check #(
  parameter int K            = 32,
  parameter bit SYNDROME_REG = 0,
  parameter bit DATA_REG     = 1,
  parameter int C            = router_pkg::secded_checks(K)
) (
  input  logic           clk,
  input  logic [K+C-1:0] code,
  output logic [K-1:0]   data,
  output logic [C-1:0]   checks,
  output logic           corrected,
  output logic           uncorrectable
);

  localparam int R = C - 1;

  logic [K+C-1:0] recoded;
  logic [K-1:0]   stored_data;
  logic [C-1:0]   stored_checks;
  logic [R-1:0]   syndrome;
  logic           overall;
  logic [K-1:0]   error_pattern;
  logic           corrected_out;
  logic           uncorrectable_out;

  // syndrome
  secded_enc #(.K(K), .C(C)) u_enc (
    .data (code[K-1:0]),
    .code (recoded)
  );

  if (SYNDROME_REG) begin : g_split
    // The syndrome and overall parity are registered with the stored word.
    always_ff @(posedge clk) begin
      stored_data   <= code[K-1:0];
      stored_checks <= code[K+C-1:K];
      syndrome      <= code[K+R-1:K] ^ recoded[K+R-1:K];
      overall       <= ^code;
    end
  end else begin : g_joined
    assign stored_data   = code[K-1:0];
    assign stored_checks = code[K+C-1:K];
    assign syndrome      = code[K+R-1:K] ^ recoded[K+R-1:K];
    assign overall       = ^code;
  end

  // Correction comes from the syndrome and parity, which may be registered
  // above, so the shared correction cell is used rather than secded_dec.
  secded_correct #(.K(K), .C(C)) u_correct (
    .syndrome      (syndrome),
    .overall       (overall),
    .error_pattern (error_pattern),
    .corrected     (corrected_out),
    .uncorrectable (uncorrectable_out)
  );

  // A single error in a check bit has a power of two as its syndrome, and
  // one in the parity bit a zero syndrome. The corrected check bits let a
  // scrub write back the word without encoding it again.
  logic [C-1:0] check_fix;

  for (genvar j = 0; j < R; j++) begin : g_check_fix
    assign check_fix[j] = overall && syndrome == R'(1 << j);
  end
  assign check_fix[R] = overall && syndrome == '0;

  // output stage
  if (DATA_REG) begin : g_reg
    always_ff @(posedge clk) begin
      data          <= stored_data ^ error_pattern;
      checks        <= stored_checks ^ check_fix;
      corrected     <= corrected_out;
      uncorrectable <= uncorrectable_out;
    end
  end else begin : g_comb
    assign data          = stored_data ^ error_pattern;
    assign checks        = stored_checks ^ check_fix;
    assign corrected     = corrected_out;
    assign uncorrectable = uncorrectable_out;
  end

  // only the check bits of the re-encoded word are used
  logic unused;
  assign unused = ^{recoded[K+C-1], recoded[K-1:0]};

endmodule
