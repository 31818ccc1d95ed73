// ============================================================================
// CLKDIVF.v — behavioural model of the ECP5 clock divider, divide by two
// ============================================================================

`timescale 1ps / 1ps

module CLKDIVF (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  reg divided;

  initial divided = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST) divided <= 1'b0;
    else     divided <= ~divided;

  assign CDIVX = divided;

  wire unused = ALIGNWD;

endmodule
