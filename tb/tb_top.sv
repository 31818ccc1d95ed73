// ============================================================================
// tb_top.sv — self-checking top-level testbench of router_top
// ============================================================================

`timescale 1ns / 1ps

`include "tb_obs.svh"

module tb_top;

  import tb_pkg::*;

  parameter int VARIANT = 0;

  localparam int  CLASSES   = (VARIANT == 0) ? 4 : 8;
  localparam real FB_NS     = 1.2;   // SRAM clock feedback trace, assumed
  localparam real CORE_NS   = 10.0;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic        refclk_core;
  logic        refclk_tx;
  logic        reset_n;
  logic [3:0]  up_clk, up_data0, up_data1, up_credit;
  logic [3:0]  dn_clk, dn_data0, dn_data1, dn_credit;
  logic [19:0] sram_a_addr, sram_b_addr;
  wire  [35:0] sram_a_dq, sram_b_dq;
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_oe_n, sram_a_fb;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_oe_n, sram_b_fb;
  logic        spi_sck, spi_cs_n, spi_mosi, spi_miso, irq_n;

  // a synthesized netlist has its variant built in
`ifdef TB_NETLIST
  router_top dut (
`else
  router_top #(.VARIANT(VARIANT)) dut (
`endif
    .refclk_core (refclk_core),
    .refclk_tx   (refclk_tx),
    .reset_n     (reset_n),
    .up_clk      (up_clk),
    .up_data0    (up_data0),
    .up_data1    (up_data1),
    .up_credit   (up_credit),
    .dn_clk      (dn_clk),
    .dn_data0    (dn_data0),
    .dn_data1    (dn_data1),
    .dn_credit   (dn_credit),
    .sram_a_addr (sram_a_addr),
    .sram_a_dq   (sram_a_dq),
    .sram_a_clk  (sram_a_clk),
    .sram_a_ce_n (sram_a_ce_n),
    .sram_a_we_n (sram_a_we_n),
    .sram_a_oe_n (sram_a_oe_n),
    .sram_a_fb   (sram_a_fb),
    .sram_b_addr (sram_b_addr),
    .sram_b_dq   (sram_b_dq),
    .sram_b_clk  (sram_b_clk),
    .sram_b_ce_n (sram_b_ce_n),
    .sram_b_we_n (sram_b_we_n),
    .sram_b_oe_n (sram_b_oe_n),
    .sram_b_fb   (sram_b_fb),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n)
  );

  // --------------------------------------------------------------------------
  // Board models
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_link
    demod_tx #(.PORT(i)) u_demod (
      .clk_p (up_clk[i]), .data0 (up_data0[i]), .data1 (up_data1[i]), .credit (up_credit[i])
    );
    mod_rx #(.PORT(i)) u_mod (
      .clk_p (dn_clk[i]), .data0 (dn_data0[i]), .data1 (dn_data1[i]), .credit (dn_credit[i])
    );
  end

  zbt_sram u_sram_a (
    .clk (sram_a_clk), .addr (sram_a_addr), .dq (sram_a_dq),
    .ce_n (sram_a_ce_n), .we_n (sram_a_we_n), .oe_n (sram_a_oe_n)
  );
  zbt_sram u_sram_b (
    .clk (sram_b_clk), .addr (sram_b_addr), .dq (sram_b_dq),
    .ce_n (sram_b_ce_n), .we_n (sram_b_we_n), .oe_n (sram_b_oe_n)
  );

  // feedback clocks return over a board trace
  always @(sram_a_clk) sram_a_fb <= #(FB_NS) sram_a_clk;
  always @(sram_b_clk) sram_b_fb <= #(FB_NS) sram_b_clk;

  spi_host u_spi (.sck (spi_sck), .cs_n (spi_cs_n), .mosi (spi_mosi), .miso (spi_miso));

  // --------------------------------------------------------------------------
  // Reference clocks and reset
  // --------------------------------------------------------------------------
  real core_ref_ppm;
  real tx_ref_ppm;

  initial begin
    refclk_core = 1'b0;
    forever #(20.0 / (1.0 + core_ref_ppm * 1.0e-6)) refclk_core = ~refclk_core;
  end

  initial begin
    refclk_tx = 1'b0;
    #3.1;
    forever #(12.5 / (1.0 + tx_ref_ppm * 1.0e-6)) refclk_tx = ~refclk_tx;
  end

  // --------------------------------------------------------------------------
  // SRAM lockstep
  // --------------------------------------------------------------------------
  int sram_lockstep_errors;

  always @(posedge sram_a_clk) begin
    if (reset_n && ({sram_a_addr, sram_a_ce_n, sram_a_we_n, sram_a_oe_n}
                    != {sram_b_addr, sram_b_ce_n, sram_b_we_n, sram_b_oe_n})) begin
      sram_lockstep_errors++;
      if (sram_lockstep_errors == 1)
        tb_error($sformatf("SRAM A and B commands differ: A %05h/%b%b%b B %05h/%b%b%b",
                           sram_a_addr, sram_a_ce_n, sram_a_we_n, sram_a_oe_n,
                           sram_b_addr, sram_b_ce_n, sram_b_we_n, sram_b_oe_n));
    end
  end

  // --------------------------------------------------------------------------
  // Observation and checks
  // --------------------------------------------------------------------------
  `include "tb_observe.svh"
  `include "tb_model.svh"
  `include "tb_check.svh"
  `include "tb_backdoor.svh"

  // a local probe file for debugging, never part of a run that counts
`ifdef TB_DEBUG
  `include "tb_debug.svh"
`endif

  // the cases live in a class so that the simulator compiles each one as its
  // own routine instead of inlining all of them into one
  class tb_cases_c;
    `include "tb_setup.svh"
    `include "tb_cases.svh"
    `include "tb_cases_faults.svh"
    `include "tb_cases_records.svh"
    `include "tb_cases_engine.svh"
    `include "tb_cases_corners.svh"
    `include "tb_cases_queues.svh"
    `include "tb_cases_link.svh"
  endclass

  // --------------------------------------------------------------------------
  // Case selection
  // --------------------------------------------------------------------------
  string case_name;
  int    seed;
  real   limit_us;

  initial begin
    reset_link_state();
    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 2000.0;
    void'($urandom(seed));
    core_ref_ppm = 20.0;
    tx_ref_ppm   = -30.0;
    for (int i = 0; i < 4; i++) begin
      tx_ppm[i]  = real'($urandom_range(0, 200)) - 100.0;
      mod_ppm[i] = real'($urandom_range(0, 200)) - 100.0;
    end
    reset_n = 1'b0;
  end

  initial begin
    #1;
    tb_cases_c::run_case(case_name);
    finish_case();
  end

  initial begin
    wait (abort_case);
    tb_error("too many errors, case stopped");
    finish_case();
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    tb_error($sformatf("case ran past its limit of %0.0f us", limit_us));
    finish_case();
  end

  task automatic finish_case();
    string verdict;
    final_checks();
    verdict = (errors == 0) ? "PASS" : "FAIL";
    if (errors == 0) $display("%s %s: %s", verdict, case_name, pass_note);
    else $display("%s %s: %s (%0d errors)", verdict, case_name, first_error, errors);
    $finish;
  endtask

endmodule
