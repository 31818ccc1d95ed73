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
  secded_correct #(.K(K), .C(C)) u_correct (
    .syndrome      (syndrome),
    .overall       (overall),
    .error_pattern (error_pattern),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign data = code[K-1:0] ^ error_pattern;

  // only the check bits of the re-encoded word are used
  logic unused;
  assign unused = ^{recoded[K+C-1], recoded[K-1:0]};

endmodule
