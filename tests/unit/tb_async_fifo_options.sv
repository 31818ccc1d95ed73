// ============================================================================
// tb_async_fifo_options.sv — FIFO unit test with level and empty stages
// ============================================================================

`timescale 1ns / 1ps

// Icarus only, because Verilator takes no defparam below the top level
module tb_async_fifo_options;

  localparam int ADDR_W = 5;

  tb_async_fifo tb ();
  defparam tb.dut.LEVEL_STAGE = 1'b1;
  defparam tb.dut.EMPTY_STAGE = 1'b1;

  initial begin
    #1;
    if (tb.dut.LEVEL_STAGE !== 1'b1 || tb.dut.EMPTY_STAGE !== 1'b1 || tb.ADDR_W != ADDR_W) begin
      $display("TEST FAILED: the FIFO was not built with LEVEL_STAGE, EMPTY_STAGE and %0d address bits", ADDR_W);
      $finish;
    end
  end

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
