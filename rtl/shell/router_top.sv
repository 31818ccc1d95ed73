// ============================================================================
// router_top.sv — pads, PLLs, edge clocks and domain resets
// ============================================================================

module router_top #(
  parameter int VARIANT = 0
) (
  input  logic        refclk_core,
  input  logic        refclk_tx,
  input  logic        reset_n,

  input  logic [3:0]  up_clk,
  input  logic [3:0]  up_data0,
  input  logic [3:0]  up_data1,
  output logic [3:0]  up_credit,

  output logic [3:0]  dn_clk,
  output logic [3:0]  dn_data0,
  output logic [3:0]  dn_data1,
  input  logic [3:0]  dn_credit,

  output logic [19:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_clk,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_oe_n,
  input  logic        sram_a_fb,

  output logic [19:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_clk,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_oe_n,
  input  logic        sram_b_fb,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n
);

  // --------------------------------------------------------------------------
  // Core PLL (UR): 25 MHz, VCO 800 MHz, 100 and 133.33 MHz
  // --------------------------------------------------------------------------
  // sram_pin_clk drives only the SRAM clock pins. It leads the falling edge
  // of sram_clk by three fine steps (2.625 VCO cycles after its rising
  // edge), which clears the bus turn of a read followed by a write.
  logic core_clk;
  logic sram_clk;
  logic sram_pin_clk;
  logic core_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (8),
    .CLKOP_CPHASE  (7),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (5),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (7),
    .CLKOS2_FPHASE (5)
  ) u_pll_core (
    .CLKI         (refclk_core),
    .CLKFB        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (sram_clk),
    .LOCK         (core_locked),
    .CLKOS2       (sram_pin_clk),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Transmit PLL (UL): 40 MHz, VCO 560 MHz, 280 and 140 MHz
  // --------------------------------------------------------------------------
  logic tx_eclk_pll;
  logic tx_sclk;
  logic tx_pll_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (7),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (3),
    .CLKOS_FPHASE  (0)
  ) u_pll_tx (
    .CLKI         (refclk_tx),
    .CLKFB        (1'b0),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_eclk_pll),
    .CLKOS        (tx_sclk),
    .LOCK         (tx_pll_locked),
    .CLKOS2       (),
    .CLKOS3       (),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Transmit edge clocks
  // --------------------------------------------------------------------------
  // Bank 7 takes its edge clock through the left ECLKBRIDGECS, which makes
  // nextpnr give it ECLK1 and leaves ECLK0 and CLKDIV0 to uplink 0. Without
  // it both left-side receivers land on ECLK1 and CLKDIV1, which fails to
  // pack. The bridge CLK1 input shares its routing wire with the bank 6
  // ECLKSYNC1 input that uplink 1 uses, so it is tied to that same pad net.
  // SEL is tied low, so CLK1 never reaches the output.
  logic tx_eclk_bridge;
  logic tx_eclk_bank7;
  logic tx_eclk_bank6;

  ECLKBRIDGECS u_tx_bridge (
    .CLK0   (tx_eclk_pll),
    .CLK1   (up_clk[1]),
    .SEL    (1'b0),
    .ECSOUT (tx_eclk_bridge)
  );

  ECLKSYNCB u_tx_eclk_bank7 (
    .ECLKI (tx_eclk_bridge),
    .STOP  (1'b0),
    .ECLKO (tx_eclk_bank7)
  );

  ECLKSYNCB u_tx_eclk_bank6 (
    .ECLKI (tx_eclk_pll),
    .STOP  (1'b0),
    .ECLKO (tx_eclk_bank6)
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  logic       clear;
  logic       core_rst;
  logic       sram_rst;
  logic [1:0] sram_pad_rst;
  logic       tx_rst;
  logic [2:0] domain_reset_start;
  logic [2:0] domain_reset_busy;
  logic [6:0] reset_timer [3];
  logic       tx_locked;

  sync_reset u_clear (
    .clk     (core_clk),
    .rst_in  (!reset_n || !core_locked),
    .rst_out (clear)
  );

  // host-requested resets of one domain, 64 core cycles long
  for (genvar domain = 0; domain < 3; domain++) begin : g_domain_reset
    always_ff @(posedge core_clk or posedge clear)
      if (clear) begin
        reset_timer[domain]       <= '0;
        domain_reset_busy[domain] <= 1'b0;
      end else begin
        if (domain_reset_start[domain])   reset_timer[domain] <= 7'd64;
        else if (reset_timer[domain] != 0) reset_timer[domain] <= reset_timer[domain] - 7'd1;
        domain_reset_busy[domain] <= domain_reset_start[domain] || reset_timer[domain] > 7'd1;
      end
  end

  sync_reset u_core_rst (
    .clk     (core_clk),
    .rst_in  (clear || domain_reset_busy[0]),
    .rst_out (core_rst)
  );

  // The SRAM synchronizers sit in other regions, so they take their request
  // from a register here. clear sets it at once, and it releases one core
  // cycle after the host's reset ends.
  logic sram_request;

  always_ff @(posedge core_clk or posedge clear)
    if (clear) sram_request <= 1'b1;
    else       sram_request <= domain_reset_busy[1];

  sync_reset u_sram_rst (
    .clk     (sram_clk),
    .rst_in  (sram_request),
    .rst_out (sram_rst)
  );

  // The pad registers of each SRAM sit on their own edge of the die, far
  // from the controller, so each edge releases them from its own copy of
  // the synchronizer. The copies may release one cycle apart, which is
  // harmless because the controller issues nothing until its FIFO flags
  // report the far side up, several cycles after its own release.
  for (genvar side = 0; side < 2; side++) begin : g_sram_pad_rst
    sync_reset u_sync (
      .clk     (sram_clk),
      .rst_in  (sram_request),
      .rst_out (sram_pad_rst[side])
    );
  end

  // The transmit synchronizer sits by its ports, so it takes its request
  // from a register of its own that the placer can keep beside it.
  logic tx_request;

  always_ff @(posedge core_clk or posedge clear)
    if (clear) tx_request <= 1'b1;
    else       tx_request <= domain_reset_busy[2];

  sync_reset u_tx_rst (
    .clk     (tx_sclk),
    .rst_in  (tx_request || !tx_pll_locked),
    .rst_out (tx_rst)
  );

  sync_bit u_tx_locked_sync (
    .clk (core_clk),
    .rst (clear),
    .d   (tx_pll_locked),
    .q   (tx_locked)
  );

  // --------------------------------------------------------------------------
  // Router core
  // --------------------------------------------------------------------------
  router_core #(
    .VARIANT (VARIANT)
  ) u_core (
    .clear              (clear),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .sram_clk           (sram_clk),
    .sram_pin_clk       (sram_pin_clk),
    .sram_rst           (sram_rst),
    .sram_pad_rst       (sram_pad_rst),
    .tx_eclk            ({tx_eclk_bank6, tx_eclk_bank6, tx_eclk_bank6, tx_eclk_bank7}),
    .tx_sclk            (tx_sclk),
    .tx_rst             (tx_rst),
    .tx_locked          (tx_locked),
    .domain_reset_start (domain_reset_start),
    .domain_reset_busy  (domain_reset_busy),
    .up_clk             (up_clk),
    .up_data0           (up_data0),
    .up_data1           (up_data1),
    .up_credit          (up_credit),
    .dn_clk             (dn_clk),
    .dn_data0           (dn_data0),
    .dn_data1           (dn_data1),
    .dn_credit          (dn_credit),
    .sram_a_addr        (sram_a_addr),
    .sram_a_dq          (sram_a_dq),
    .sram_a_clk         (sram_a_clk),
    .sram_a_ce_n        (sram_a_ce_n),
    .sram_a_we_n        (sram_a_we_n),
    .sram_a_oe_n        (sram_a_oe_n),
    .sram_a_fb          (sram_a_fb),
    .sram_b_addr        (sram_b_addr),
    .sram_b_dq          (sram_b_dq),
    .sram_b_clk         (sram_b_clk),
    .sram_b_ce_n        (sram_b_ce_n),
    .sram_b_we_n        (sram_b_we_n),
    .sram_b_oe_n        (sram_b_oe_n),
    .sram_b_fb          (sram_b_fb),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq_n              (irq_n)
  );

endmodule
