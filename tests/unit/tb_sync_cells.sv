// ============================================================================
// tb_sync_cells.sv — pulse and reset synchronizer unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_sync_cells;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $realtime, what);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  src_period = 10.0;
  real  dst_period = 7.5;
  real  drift      = 0.0;
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  always #(src_period * (1.0 + drift * $sin(6.2831853 * $realtime / 3001.0)) / 2.0)
    src_clk = ~src_clk;
  always #(dst_period * (1.0 - drift * $sin(6.2831853 * $realtime / 4999.0)) / 2.0)
    dst_clk = ~dst_clk;

  // --------------------------------------------------------------------------
  // Pulse synchronizer
  // --------------------------------------------------------------------------
  logic src_rst = 1'b0;
  logic dst_rst = 1'b0;
  logic src_pulse = 1'b0;
  logic dst_pulse;

  sync_pulse u_pulse (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_pulse (src_pulse),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_pulse (dst_pulse)
  );

  int  sent       = 0;
  int  received   = 0;
  int  dst_cycles = 0;
  int  sent_cycle [$];
  bit  last_pulse = 1'b0;

  always @(posedge dst_clk) begin
    dst_cycles++;
    if (dst_pulse) begin
      received++;
      if (last_pulse) fail("pulse longer than one cycle");
      if (sent_cycle.size() == 0) fail("pulse with none sent");
      else if (dst_cycles - sent_cycle.pop_front() > 4) fail("pulse later than four cycles");
    end
    last_pulse = dst_pulse;
  end

  // Each pulse is one source cycle wide, and the gap covers at least three
  // destination cycles so that the toggle has settled before it moves again.
  task automatic send_pulses(input int count);
    real gap_ns;
    int  gap;
    for (int n = 0; n < count; n++) begin
      @(negedge src_clk) src_pulse = 1'b1;
      @(negedge src_clk) src_pulse = 1'b0;
      // the pulse was sampled half a cycle ago, so it counts from the next dst edge
      sent_cycle.push_back(dst_cycles + 1);
      sent++;
      gap_ns = 3.2 * dst_period * 1.02;
      gap    = $rtoi(gap_ns / (src_period * 0.98)) + 1 + $urandom_range(0, 6);
      repeat (gap) @(posedge src_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset synchronizers, three and two stages
  // --------------------------------------------------------------------------
  logic reset_clk = 1'b0;
  bit   reset_clk_run = 1'b1;
  logic rst_in = 1'b0;
  logic rst_out3, rst_out2;

  always #5 if (reset_clk_run) reset_clk = ~reset_clk;

  sync_reset #(.STAGES(3)) u_reset3 (.clk (reset_clk), .rst_in (rst_in), .rst_out (rst_out3));
  sync_reset #(.STAGES(2)) u_reset2 (.clk (reset_clk), .rst_in (rst_in), .rst_out (rst_out2));

  int   reset_edges = 0;
  int   fall3_edge  = -1;
  int   fall2_edge  = -1;

  always @(posedge reset_clk) reset_edges++;

  // a release must land on a rising edge, in the time step of that edge
  always @(negedge rst_out3) begin
    if (reset_clk !== 1'b1 || $rtoi($realtime * 1000.0) % 10000 != 5000) fail("3-stage release off the clock edge");
    fall3_edge = reset_edges;
  end
  always @(negedge rst_out2) begin
    if (reset_clk !== 1'b1 || $rtoi($realtime * 1000.0) % 10000 != 5000) fail("2-stage release off the clock edge");
    fall2_edge = reset_edges;
  end

  task automatic check_reset(input int width_ps, input bit stop_clock);
    int start;
    @(negedge reset_clk);
    #($urandom_range(300, 4000) * 1ps);
    if (stop_clock) reset_clk_run = 1'b0;
    rst_in = 1'b1;
    #1ps;
    if (rst_out3 !== 1'b1 || rst_out2 !== 1'b1) fail("reset not asserted at once");
    #(width_ps * 1ps);
    if (rst_out3 !== 1'b1 || rst_out2 !== 1'b1) fail("reset not held while the input is high");
    if (stop_clock) begin
      #100;
      if (rst_out3 !== 1'b1 || rst_out2 !== 1'b1) fail("reset not held with the clock stopped");
      reset_clk_run = 1'b1;
      repeat (4) @(posedge reset_clk);
    end
    @(negedge reset_clk);
    #($urandom_range(100, 4900) * 1ps);
    start      = reset_edges;
    fall3_edge = -1;
    fall2_edge = -1;
    rst_in     = 1'b0;
    repeat (6) @(posedge reset_clk);
    #1;
    if (fall3_edge - start != 3) fail($sformatf("3-stage release after %0d edges", fall3_edge - start));
    if (fall2_edge - start != 2) fail($sformatf("2-stage release after %0d edges", fall2_edge - start));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1;
    src_rst = 1'b1;
    dst_rst = 1'b1;
    rst_in  = 1'b1;
    #30;
    src_rst = 1'b0;
    dst_rst = 1'b0;
    rst_in  = 1'b0;
    repeat (5) @(posedge dst_clk);
    if (received != 0) fail("pulse out of reset");

    // 100 MHz into 133.33 MHz
    send_pulses(500);

    // 140 MHz into 100 MHz, both drifting by 1 %
    src_period = 1000.0 / 140.0;
    dst_period = 10.0;
    drift      = 0.01;
    send_pulses(500);

    // slow into fast
    src_period = 10.0;
    dst_period = 1000.0 / 140.0;
    send_pulses(500);

    repeat (10) @(posedge dst_clk);
    if (received != sent) fail($sformatf("%0d pulses sent, %0d received", sent, received));

    for (int trial = 0; trial < 20; trial++) check_reset($urandom_range(1, 30000), 1'b0);
    check_reset(500, 1'b1);

    $display("%0d pulses sent, %0d received", sent, received);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

endmodule
