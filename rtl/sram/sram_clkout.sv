// ============================================================================
// sram_clkout.sv — forwarded SRAM clock through a DDR output cell
// ============================================================================

module sram_clkout (
  input  logic clk,
  input  logic rst,
  output logic q
);

`ifdef SYNTHESIS
  // low in the first half, high in the second: the SRAM sees its rising
  // edge in the middle of the address and data eye
  ODDRX1F u_oddr (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(rst), .Q(q));
`else
  logic unused;
  assign unused = rst;
  assign q = ~clk;
`endif

endmodule
