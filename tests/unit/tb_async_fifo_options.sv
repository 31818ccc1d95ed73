// ============================================================================
// tb_async_fifo_options.sv — FIFO unit test with its timing options
// ============================================================================

`timescale 1ns / 1ps

// Icarus only, because Verilator takes no defparam below the top level
module tb_async_fifo_options #(
  parameter bit READ_GAP   = 1'b1,
  parameter bit STEP_AHEAD = 1'b1
);

  localparam int ADDR_W = 5;

  tb_async_fifo tb ();
  defparam tb.dut.LEVEL_STAGE = 1'b1;
  defparam tb.dut.EMPTY_STAGE = 1'b1;
  defparam tb.dut.STEP_STAGE  = 1'b1;
  defparam tb.dut.STEP_AHEAD  = STEP_AHEAD;
  defparam tb.dut.READ_GAP    = READ_GAP;
  defparam tb.dut.WRITE_STAGE = 1'b1;
  defparam tb.dut.SETTLE_STAGE = 1'b1;
  defparam tb.dut.READ_COPY   = 1'b1;

  initial begin
    #1;
    if (tb.dut.LEVEL_STAGE !== 1'b1 || tb.dut.EMPTY_STAGE !== 1'b1 || tb.dut.STEP_STAGE !== 1'b1
        || tb.dut.WRITE_STAGE !== 1'b1 || tb.dut.SETTLE_STAGE !== 1'b1 || tb.dut.READ_COPY !== 1'b1
        || tb.dut.READ_GAP !== READ_GAP
        || tb.dut.STEP_AHEAD !== STEP_AHEAD || tb.ADDR_W != ADDR_W) begin
      $display("TEST FAILED: the FIFO was not built with LEVEL_STAGE, EMPTY_STAGE, STEP_STAGE, WRITE_STAGE, SETTLE_STAGE, READ_COPY, READ_GAP = %0d, STEP_AHEAD = %0d and %0d address bits",
               READ_GAP, STEP_AHEAD, ADDR_W);
      $finish;
    end
    $display("READ_GAP = %0d, STEP_AHEAD = %0d", tb.dut.READ_GAP, tb.dut.STEP_AHEAD);
  end

  // with READ_GAP no read follows a read
  logic fetched = 1'b0;
  always @(posedge tb.rd_clk) begin
    if (READ_GAP && fetched && tb.dut.rd_fetch) tb.fail("read in the clock after a read");
    fetched <= tb.dut.rd_fetch;
  end

  // Whenever a read can be taken, the held step must be one past the read
  // pointer, in binary and in Gray code.
  logic [ADDR_W:0] step;
  always @(posedge tb.rd_clk) begin
    step = tb.dut.rd_bin + 1'b1;
    if (!tb.dut.rd_blocked && (tb.dut.rd_bin_step !== step || tb.dut.rd_gray_step !== (step ^ (step >> 1))))
      tb.fail($sformatf("read step %0d and Gray %0h held against the read pointer %0d",
                        tb.dut.rd_bin_step, tb.dut.rd_gray_step, tb.dut.rd_bin));
  end

  // with STEP_AHEAD the second step is two past the read pointer
  if (STEP_AHEAD) begin : g_ahead_check
    logic [ADDR_W:0] ahead;
    always @(posedge tb.rd_clk) begin
      ahead = tb.dut.rd_bin + 2'd2;
      if (!tb.dut.rd_blocked && tb.dut.g_step_stage.g_step_ahead.rd_bin_ahead !== ahead)
        tb.fail($sformatf("read step ahead %0d held against the read pointer %0d",
                          tb.dut.g_step_stage.g_step_ahead.rd_bin_ahead, tb.dut.rd_bin));
    end
  end

  // the RAM read address copy follows the read pointer
  always @(posedge tb.rd_clk)
    if (tb.dut.rd_addr !== tb.dut.rd_bin[ADDR_W-1:0])
      tb.fail($sformatf("read address copy %0d held against the read pointer %0d",
                        tb.dut.rd_addr, tb.dut.rd_bin));

  // The same holds for the write step whenever a write can be taken, and
  // no write may land on a full FIFO.
  logic [ADDR_W:0] write_step, written;
  always @(posedge tb.wr_clk) begin
    write_step = tb.dut.wr_bin + 1'b1;
    written    = tb.dut.wr_bin - tb.dut.rd_bin;
    if (!tb.dut.g_write_stage.wr_blocked
        && (tb.dut.wr_bin_step !== write_step || tb.dut.wr_gray_step !== (write_step ^ (write_step >> 1))))
      tb.fail($sformatf("write step %0d and Gray %0h held against the write pointer %0d",
                        tb.dut.wr_bin_step, tb.dut.wr_gray_step, tb.dut.wr_bin));
    if (tb.dut.wr_write && tb.dut.wr_usable && tb.dut.rd_usable && written[ADDR_W])
      tb.fail($sformatf("write at pointer %0d with %0d words held", tb.dut.wr_bin, written));
  end

  // The writer's registered settle flag must equal the end of its count.
  always @(posedge tb.wr_clk)
    if (tb.dut.wr_far_settled !== (tb.dut.wr_far_settle == 4'd15))
      tb.fail($sformatf("settle flag %0b held against the settle count %0d",
                        tb.dut.wr_far_settled, tb.dut.wr_far_settle));

  // The staged level lags the reader, so it may only be larger than the
  // words held. Checked while both sides are up, because a restarting side
  // copies the far pointer.
  logic [ADDR_W:0] held;
  always @(posedge tb.wr_clk) begin
    held = tb.dut.wr_bin - tb.dut.rd_bin;
    if (tb.dut.wr_usable && tb.dut.rd_usable && tb.wr_level < held)
      tb.fail($sformatf("wr_level %0d below the %0d words held", tb.wr_level, held));
  end

endmodule
