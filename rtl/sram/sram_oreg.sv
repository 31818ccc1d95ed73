// ============================================================================
// sram_oreg.sv — SRAM output register placed in the I/O cell
// ============================================================================

module sram_oreg #(
  parameter int WIDTH      = 1,
  parameter bit USE_RESET  = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
  // Both halves carry the same bit, so the DDR cell acts as an SDR output
  // register that nextpnr places in the I/O logic. Its output must reach
  // the pin with no gate between. The cell only clears, so a pin that idles
  // high is built without the reset and follows its input, which the fabric
  // holds inactive during reset.
  logic cell_reset;
  assign cell_reset = USE_RESET ? rst : 1'b0;
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F u_oddr (.D0(d[i]), .D1(d[i]), .SCLK(clk), .RST(cell_reset), .Q(q[i]));
  end
`else
  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk or posedge rst)
      if (rst) q <= '0;
      else     q <= d;
  end else begin : g_free
    logic unused;
    assign unused = rst;
    always_ff @(posedge clk) q <= d;
  end
`endif

endmodule
