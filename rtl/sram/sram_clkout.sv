// ============================================================================
// sram_clkout.sv — forwarded SRAM clock through a DDR output cell
// ============================================================================

module sram_clkout (
  input  logic clk,
  input  logic rst,
  output logic q
);

  // The reset comes from sram_clk, so it is released on this clock first.
  logic pin_rst;

  sync_reset u_rst (.clk (clk), .rst_in (rst), .rst_out (pin_rst));

`ifdef SYNTHESIS
  // high in the first half, so the SRAM edge follows this clock's edge
  ODDRX1F u_oddr (.D0(1'b1), .D1(1'b0), .SCLK(clk), .RST(pin_rst), .Q(q));
`else
  logic unused;
  assign unused = pin_rst;
  assign q = clk;
`endif

endmodule
