// ============================================================================
// IDDRX2F.v — behavioural model of the ECP5 x2 input DDR cell
// ============================================================================

`timescale 1ps / 1ps

module IDDRX2F (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  parameter GSR = "ENABLED";

  // both ECLK edges sample, Q0 is the oldest bit of the four
  reg [3:0] shift;

  initial shift = 4'b0000;

  always @(ECLK) shift <= {shift[2:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
    else     {Q0, Q1, Q2, Q3} <= shift;

  wire unused = ALIGNWD;

endmodule
