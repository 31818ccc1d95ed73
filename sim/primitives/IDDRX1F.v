// ============================================================================
// IDDRX1F.v — behavioural model of the ECP5 x1 input DDR cell
// ============================================================================

`timescale 1ps / 1ps

module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  parameter GSR = "ENABLED";

  // Q0 is the bit taken at the rising edge, Q1 the one from the falling
  // edge before it
  reg falling;

  initial falling = 1'b0;

  always @(negedge SCLK) falling <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1} <= 2'b00;
    else     {Q0, Q1} <= {D, falling};

endmodule
