// ============================================================================
// qm_ecc_ram.sv — simple dual-port block RAM with SECDED
// ============================================================================

module qm_ecc_ram #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 128,
  parameter int ADDR_W = $clog2(DEPTH),
  parameter int CHECKS = router_pkg::secded_checks(WIDTH)
) (
  input  logic              clk,

  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data,
  output logic              rd_corrected,
  output logic              rd_uncorrectable
);

  logic [WIDTH+CHECKS-1:0] storage [0:DEPTH-1];
  logic [WIDTH+CHECKS-1:0] wr_code;
  logic [WIDTH+CHECKS-1:0] rd_code;

  secded_enc #(.K(WIDTH)) u_enc (.data(wr_data), .code(wr_code));

  always_ff @(posedge clk)
    if (wr_en) storage[wr_addr] <= wr_code;

  always_ff @(posedge clk)
    if (rd_en) rd_code <= storage[rd_addr];

  secded_dec #(.K(WIDTH)) u_dec (
    .code          (rd_code),
    .data          (rd_data),
    .corrected     (rd_corrected),
    .uncorrectable (rd_uncorrectable)
  );

endmodule
