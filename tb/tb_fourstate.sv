// ============================================================================
// tb_fourstate.sv — unknown-value check of router_top outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_fourstate;

  parameter integer VARIANT  = 0;
  parameter real    SETTLE_US = 10.0;
  parameter real    RUN_US    = 40.0;

  reg          refclk_core, refclk_tx, reset_n;
  reg  [3:0]   up_clk, up_data0, up_data1;
  wire [3:0]   up_credit;
  wire [3:0]   dn_clk, dn_data0, dn_data1;
  reg  [3:0]   dn_credit;
  wire [19:0]  sram_a_addr, sram_b_addr;
  wire [35:0]  sram_a_dq, sram_b_dq;
  wire         sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_oe_n;
  wire         sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_oe_n;
  reg          sram_a_fb, sram_b_fb;
  reg          spi_sck, spi_cs_n, spi_mosi;
  wire         spi_miso, irq_n;

  // the SRAMs only drive on reads, so the buses idle low here
  pulldown pull_a [35:0] (sram_a_dq);
  pulldown pull_b [35:0] (sram_b_dq);

  // the elaborated netlist has its variant built in
  router_top dut (
    .refclk_core (refclk_core), .refclk_tx (refclk_tx), .reset_n (reset_n),
    .up_clk (up_clk), .up_data0 (up_data0), .up_data1 (up_data1), .up_credit (up_credit),
    .dn_clk (dn_clk), .dn_data0 (dn_data0), .dn_data1 (dn_data1), .dn_credit (dn_credit),
    .sram_a_addr (sram_a_addr), .sram_a_dq (sram_a_dq), .sram_a_clk (sram_a_clk),
    .sram_a_ce_n (sram_a_ce_n), .sram_a_we_n (sram_a_we_n), .sram_a_oe_n (sram_a_oe_n),
    .sram_a_fb (sram_a_fb),
    .sram_b_addr (sram_b_addr), .sram_b_dq (sram_b_dq), .sram_b_clk (sram_b_clk),
    .sram_b_ce_n (sram_b_ce_n), .sram_b_we_n (sram_b_we_n), .sram_b_oe_n (sram_b_oe_n),
    .sram_b_fb (sram_b_fb),
    .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
    .irq_n (irq_n)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    refclk_core = 0; refclk_tx = 0; reset_n = 0;
    up_clk = 0; up_data0 = 0; up_data1 = 0; dn_credit = 0;
    sram_a_fb = 0; sram_b_fb = 0;
    spi_sck = 0; spi_cs_n = 1; spi_mosi = 0;
  end

  always #20.0   refclk_core = ~refclk_core;
  always #12.5   refclk_tx   = ~refclk_tx;
  always #1.786  up_clk      = ~up_clk;
  always @(sram_a_clk) sram_a_fb <= #1.2 sram_a_clk;
  always @(sram_b_clk) sram_b_fb <= #1.2 sram_b_clk;

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  wire [79:0] controls = {irq_n, spi_miso, up_credit, dn_clk, dn_data0, dn_data1,
                          sram_a_addr, sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_oe_n,
                          sram_b_addr, sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_oe_n};
  reg         checking;
  integer     unknowns;
  integer     samples;

  initial begin
    checking = 0;
    unknowns = 0;
    samples  = 0;
    #2000.0;
    reset_n = 1;
    #(SETTLE_US * 1000.0);
    checking = 1;
    #((RUN_US - SETTLE_US) * 1000.0);
    if (samples == 0)
      $display("FAIL fourstate: no sample of the outputs was taken");
    else if (unknowns == 0)
      $display("PASS fourstate: %0d samples of %0d control outputs, none unknown from %0.0f us after reset",
               samples, 80, SETTLE_US);
    else
      $display("FAIL fourstate: %0d samples with an unknown control output", unknowns);
    $finish;
  end

  always @(posedge refclk_tx) if (checking) begin
    samples = samples + 1;
    if (^controls === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("%0t unknown: irq_n %b miso %b up_credit %b dn_clk %b dn_data %b/%b sram_a %h %b%b%b%b sram_b %h %b%b%b%b",
                 $time, irq_n, spi_miso, up_credit, dn_clk, dn_data0, dn_data1,
                 sram_a_addr, sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_oe_n,
                 sram_b_addr, sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_oe_n);
    end
  end

endmodule
