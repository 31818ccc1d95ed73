// ============================================================================
// io_rx_none.v — transmit edge clock only, no receive path
// ============================================================================

module io_rx_none (
  input  wire       refclk,
  input  wire       fwd_clk,
  input  wire [3:0] lane,
  output wire       tx_data
);

  wire tx_eclk_pll, tx_eclk_bridge, tx_eclk, tx_sclk;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (7),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1)
  ) u_pll (
    .CLKI (refclk), .CLKFB (1'b0), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_eclk_pll)
  );

  // the pad clock sits on the unselected bridge input, as in the router's bank 7
  ECLKBRIDGECS u_bridge (.CLK0 (tx_eclk_pll), .CLK1 (fwd_clk), .SEL (1'b0), .ECSOUT (tx_eclk_bridge));
  ECLKSYNCB u_eclksync (.ECLKI (tx_eclk_bridge), .STOP (1'b0), .ECLKO (tx_eclk));
  CLKDIVF #(.DIV ("2.0")) u_clkdiv (.CLKI (tx_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (tx_sclk));

  ODDRX2F u_oddr (
    .D0 (lane[0]), .D1 (lane[1]), .D2 (lane[2]), .D3 (lane[3]),
    .ECLK (tx_eclk), .SCLK (tx_sclk), .RST (1'b0), .Q (tx_data)
  );

endmodule
