// ============================================================================
// ODDRX1F.v — behavioural model of the ECP5 x1 output DDR cell
// ============================================================================

`timescale 1ps / 1ps

module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  parameter GSR = "ENABLED";

  // D0 leaves in the high half of SCLK and D1 in the low half
  reg second;

  initial begin
    Q      = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q      <= 1'b0;
      second <= 1'b0;
    end else begin
      Q      <= D0;
      second <= D1;
    end

  always @(negedge SCLK) if (!RST) Q <= second;

endmodule
