// ============================================================================
// io_rx_centred.v — centre-aligned link, centred data delay, no shift
// ============================================================================

module io_rx_centred (
  input  wire       fwd_clk,
  input  wire [1:0] fwd_data,
  output wire [7:0] lanes
);

  wire rx_eclk, rx_sclk;
  wire [1:0] data_delayed;

  ECLKSYNCB u_eclksync (.ECLKI (fwd_clk), .STOP (1'b0), .ECLKO (rx_eclk));
  CLKDIVF #(.DIV ("2.0")) u_clkdiv (.CLKI (rx_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (rx_sclk));

  genvar lane;
  for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
    DELAYG #(.DEL_MODE ("ECLK_CENTERED")) u_delay (.A (fwd_data[lane]), .Z (data_delayed[lane]));
    IDDRX2F u_iddr (
      .D (data_delayed[lane]), .ECLK (rx_eclk), .SCLK (rx_sclk), .RST (1'b0), .ALIGNWD (1'b0),
      .Q0 (lanes[4 * lane]), .Q1 (lanes[4 * lane + 1]), .Q2 (lanes[4 * lane + 2]), .Q3 (lanes[4 * lane + 3])
    );
  end

endmodule
