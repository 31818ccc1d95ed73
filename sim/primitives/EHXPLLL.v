// ============================================================================
// EHXPLLL.v — behavioural model of the ECP5 PLL
// ============================================================================

`timescale 1ps / 1ps

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // --------------------------------------------------------------------------
  // Feedback divider
  // --------------------------------------------------------------------------
  // The feedback output runs at the reference over CLKI_DIV times CLKFB_DIV,
  // so the VCO runs at that times the divider of the output in the loop.
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                              CLKOP_DIV;

  localparam integer LOCK_EDGES = 16;

  assign REFCLK   = CLKI;
  assign INTLOCK  = LOCK;
  assign CLKINTFB = 1'b0;

  // --------------------------------------------------------------------------
  // Reference measurement and lock
  // --------------------------------------------------------------------------
  realtime last_edge;
  real     ref_period;
  real     vco_period;
  integer  stable_edges;
  reg      running;

  initial begin
    CLKOP        = 1'b0;
    CLKOS        = 1'b0;
    CLKOS2       = 1'b0;
    CLKOS3       = 1'b0;
    LOCK         = 1'b0;
    running      = 1'b0;
    last_edge    = 0.0;
    ref_period   = 0.0;
    vco_period   = 0.0;
    stable_edges = 0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      last_edge    = 0.0;
      LOCK         = 1'b0;
      running      = 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (ref_period > 0.0 && ($realtime - last_edge) > 0.99 * ref_period
                             && ($realtime - last_edge) < 1.01 * ref_period)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (stable_edges == LOCK_EDGES && !running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        running    = 1'b1;
      end
      if (stable_edges == 0 && running) begin
        running = 1'b0;
        LOCK    = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output dividers
  // --------------------------------------------------------------------------
  // Every output counts the same VCO ticks, so edges that coincide in the
  // device coincide in the same simulation time step here as well.
  realtime start_time;
  integer  tick;

  function integer phase_ticks(input integer cphase, input integer div);
    phase_ticks = cphase - (div - 1);
  endfunction

  function level(input integer count, input integer div, input integer cphase);
    integer position;
    begin
      position = count - phase_ticks(cphase, div);
      position = ((position % div) + div) % div;
      level    = position < (div + 1) / 2;
    end
  endfunction

  always @(posedge running) begin
    start_time = $realtime;
    tick       = 0;
    while (running) begin
      if (CLKOP_ENABLE == "ENABLED")
        CLKOP <= #(CLKOP_FPHASE * vco_period / 8.0) level(tick, CLKOP_DIV, CLKOP_CPHASE);
      if (CLKOS_ENABLE == "ENABLED")
        CLKOS <= #(CLKOS_FPHASE * vco_period / 8.0) level(tick, CLKOS_DIV, CLKOS_CPHASE);
      if (CLKOS2_ENABLE == "ENABLED")
        CLKOS2 <= #(CLKOS2_FPHASE * vco_period / 8.0) level(tick, CLKOS2_DIV, CLKOS2_CPHASE);
      if (CLKOS3_ENABLE == "ENABLED")
        CLKOS3 <= #(CLKOS3_FPHASE * vco_period / 8.0) level(tick, CLKOS3_DIV, CLKOS3_CPHASE);
      if (tick == PLL_LOCK_DELAY) LOCK = 1'b1;
      tick = tick + 1;
      #(start_time + tick * vco_period - $realtime);
    end
    CLKOP  <= 1'b0;
    CLKOS  <= 1'b0;
    CLKOS2 <= 1'b0;
    CLKOS3 <= 1'b0;
  end

endmodule
