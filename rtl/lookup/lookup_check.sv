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
  output logic           corrected,
  output logic           uncorrectable
);

  localparam int R = C - 1;

  logic [K-1:0]   data_out;
  logic           corrected_out;
  logic           uncorrectable_out;

  if (SYNDROME_REG) begin : g_split
    // The syndrome and overall parity are registered with the data. The
    // second cycle decodes a codeword with zero data and the registered
    // syndrome as its check bits, which the shared decoder reduces to the
    // position match alone, and its data output is then the error pattern.
    logic [K+C-1:0] recoded;
    logic [K-1:0]   stored_data;
    logic [R-1:0]   syndrome;
    logic           overall;
    logic [K-1:0]   error_pattern;

    secded_enc #(.K(K), .C(C)) u_enc (
      .data (code[K-1:0]),
      .code (recoded)
    );

    always_ff @(posedge clk) begin
      stored_data <= code[K-1:0];
      syndrome    <= code[K+R-1:K] ^ recoded[K+R-1:K];
      overall     <= ^code;
    end

    secded_dec #(.K(K), .C(C)) u_dec (
      .code          ({overall ^ (^syndrome), syndrome, K'(0)}),
      .data          (error_pattern),
      .corrected     (corrected_out),
      .uncorrectable (uncorrectable_out)
    );

    assign data_out = stored_data ^ error_pattern;

    logic unused;
    assign unused = ^{recoded[K+C-1], recoded[K-1:0]};

  end else begin : g_joined
    secded_dec #(.K(K), .C(C)) u_dec (
      .code          (code),
      .data          (data_out),
      .corrected     (corrected_out),
      .uncorrectable (uncorrectable_out)
    );
  end

  // output stage
  if (DATA_REG) begin : g_reg
    always_ff @(posedge clk) begin
      data          <= data_out;
      corrected     <= corrected_out;
      uncorrectable <= uncorrectable_out;
    end
  end else begin : g_comb
    assign data          = data_out;
    assign corrected     = corrected_out;
    assign uncorrectable = uncorrectable_out;
  end

endmodule
