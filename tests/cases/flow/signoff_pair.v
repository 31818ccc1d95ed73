// ============================================================================
// signoff_pair.v — three-clock test design for the sign-off checks
// ============================================================================

module signoff_pair (
  input  wire refclk,
  input  wire reset_n,
  input  wire fwd_clk,
  input  wire fwd_data,
  output wire pad_out,
  output wire status
);

  // --------------------------------------------------------------------------
  // Clocks: PLL at 100 and 133.33 MHz, forwarded clock divided to 140 MHz
  // --------------------------------------------------------------------------
  wire core_clk, sram_clk, locked;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (4),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (7),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (5)
  ) u_pll (
    .CLKI (refclk), .CLKFB (1'b0), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (core_clk), .CLKOS (sram_clk), .LOCK (locked)
  );

  wire rx_eclk, rx_sclk, data_delayed;
  wire [3:0] lane;

  ECLKSYNCB u_eclksync (.ECLKI (fwd_clk), .STOP (1'b0), .ECLKO (rx_eclk));
  CLKDIVF #(.DIV ("2.0")) u_clkdiv (.CLKI (rx_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (rx_sclk));
  DELAYG #(.DEL_MODE ("ECLK_ALIGNED")) u_delay (.A (fwd_data), .Z (data_delayed));
  IDDRX2F u_iddr (
    .D (data_delayed), .ECLK (rx_eclk), .SCLK (rx_sclk), .RST (1'b0), .ALIGNWD (1'b0),
    .Q0 (lane[0]), .Q1 (lane[1]), .Q2 (lane[2]), .Q3 (lane[3])
  );

  // --------------------------------------------------------------------------
  // Receive side: Gray count of lane parity
  // --------------------------------------------------------------------------
  reg [3:0] rx_count, rx_gray;

  always @(posedge rx_sclk) begin
    rx_count <= rx_count + {3'b0, ^lane};
    rx_gray  <= rx_count ^ (rx_count >> 1);
  end

  // --------------------------------------------------------------------------
  // Core side: reset, count synchronizer, flag
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) reg [3:0] gray_meta;
  (* async_reg = "true" *) reg [3:0] gray_stable;
  reg [1:0] core_reset;
  reg       core_flag;

  always @(posedge core_clk or negedge reset_n)
    if (!reset_n) core_reset <= 2'b11;
    else          core_reset <= {core_reset[0], !locked};

  always @(posedge core_clk) begin
    gray_meta   <= rx_gray;
    gray_stable <= gray_meta;
    core_flag   <= core_reset[1] ? 1'b0 : ^gray_stable;
  end

  // --------------------------------------------------------------------------
  // SRAM side: flag synchronizer into an output register
  // --------------------------------------------------------------------------
  (* async_reg = "true" *) reg flag_meta;
  (* async_reg = "true" *) reg flag_stable;
  reg out_next;

  always @(posedge sram_clk) begin
    flag_meta   <= core_flag;
    flag_stable <= flag_meta;
    out_next    <= flag_stable ^ out_next;
  end

  ODDRX1F u_oddr (.D0 (out_next), .D1 (out_next), .SCLK (sram_clk), .RST (1'b0), .Q (pad_out));

  assign status = core_flag;

endmodule
