// ============================================================================
// sram_oreg.sv — SRAM output register placed in the I/O cell
// ============================================================================

module sram_oreg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
  // Both halves carry the same bit, so the DDR cell acts as an SDR output
  // register that nextpnr places in the I/O logic.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F u_oddr (.D0(d[i]), .D1(d[i]), .SCLK(clk), .RST(rst), .Q(q[i]));
  end
`else
  always_ff @(posedge clk or posedge rst)
    if (rst) q <= '0;
    else     q <= d;
`endif

endmodule
