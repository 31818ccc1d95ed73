// ============================================================================
// tb_uplink_counters.sv — uplink event counters across the port clock
// ============================================================================

`timescale 1ns / 1ps

module tb_uplink_counters;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR: %.1f ns: %s", $realtime, what);
  endtask

  // --------------------------------------------------------------------------
  // Clocks, periods changed by the phases below
  // --------------------------------------------------------------------------
  real  rx_ns   = 7.142;
  real  core_ns = 10.0;
  bit   rx_run  = 1'b1;
  logic rx_sclk = 1'b0, core_clk = 1'b0;

  initial forever begin
    #(rx_ns / 2.0);
    if (rx_run) rx_sclk = ~rx_sclk;
  end

  initial begin
    #(core_ns * 0.31);
    forever #(core_ns / 2.0) core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Cell under test
  // --------------------------------------------------------------------------
  logic        rx_clear = 1'b1, core_clear = 1'b1;
  logic [6:0]  count_up = '0;
  logic [31:0] counts [7];

  uplink_counters u_counters (
    .rx_sclk    (rx_sclk),
    .rx_clear   (rx_clear),
    .count_up   (count_up),
    .core_clk   (core_clk),
    .core_clear (core_clear),
    .counts     (counts)
  );

  // --------------------------------------------------------------------------
  // Reference, counted at the rx_sclk edge that takes count_up
  // --------------------------------------------------------------------------
  localparam int RING = 256;

  longint events [7];
  longint settled [7];
  real    ring_at [RING];
  longint ring_total [RING][7];
  int     ring_count = 0;

  function automatic logic [31:0] expected(input int c, input longint total);
    if (c == 0) return 32'(total);
    return total > 64'hFFFF ? 32'hFFFF : 32'(total);
  endfunction

  always @(posedge rx_sclk)
    if (!rx_clear) begin
      for (int c = 0; c < 7; c++) begin
        if (count_up[c]) events[c]++;
        ring_total[ring_count % RING][c] = events[c];
      end
      ring_at[ring_count % RING] = $realtime;
      ring_count++;
    end

  // A count reaches every event at most five core_clk periods after the
  // rx_sclk edge that took it, one of them for a synchronizer that misses
  // the change, and never runs ahead of the events.
  real    lag_ns;
  int     due_at;
  longint due;
  always @(negedge core_clk)
    if (!core_clear) begin
      lag_ns = 5.0 * core_ns;
      due_at = -1;
      for (int k = 1; k <= RING && k <= ring_count; k++)
        if ($realtime - ring_at[(ring_count - k) % RING] > lag_ns) begin
          due_at = (ring_count - k) % RING;
          break;
        end
      for (int c = 0; c < 7; c++) begin
        due = due_at < 0 ? 0 : ring_total[due_at][c];
        // a compare with an unknown count is never true
        if ($isunknown(counts[c]))
          fail($sformatf("counter %0d reads %b", c, counts[c]));
        if (counts[c] > expected(c, events[c]))
          fail($sformatf("counter %0d reads %0d ahead of %0d events", c, counts[c], events[c]));
        if (counts[c] < expected(c, due))
          fail($sformatf("counter %0d reads %0d, %0d events more than %.1f ns ago", c, counts[c],
                         due, lag_ns));
      end
    end

  task automatic settle_and_check(input string phase);
    count_up = '0;
    #(4.0 * rx_ns + 8.0 * core_ns);
    for (int c = 0; c < 7; c++)
      if (counts[c] !== expected(c, events[c]))
        fail($sformatf("%s: counter %0d reads %0d after %0d events", phase, c, counts[c], events[c]));
  endtask

  // count_up changes just after the rx_sclk edge, as a register would
  task automatic drive(input int cycles, input int density, input logic [6:0] burst = '0);
    repeat (cycles) begin
      @(posedge rx_sclk);
      #0.3;
      for (int c = 0; c < 7; c++)
        count_up[c] = burst[c] || $urandom_range(0, 99) < density;
    end
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int c = 0; c < 7; c++) events[c] = 0;

    #(10.0 * core_ns);
    core_clear = 1'b0;
    #(3.0 * rx_ns);
    rx_clear = 1'b0;

    // random events at the nominal clocks, then every counter every clock
    drive(4000, 30);
    settle_and_check("nominal, random");
    drive(2000, 100);
    settle_and_check("nominal, every clock");

    // core_clk at a sixth of rx_sclk, the slowest that the step covers
    core_ns = 6.0 * rx_ns * 0.98;
    drive(3000, 100);
    settle_and_check("slow core_clk, every clock");
    core_ns = 10.0;

    // port clock 1 % fast and 1 % slow, drifting against core_clk
    rx_ns = 7.142 * 0.99;
    drive(3000, 50);
    rx_ns = 7.142 * 1.01;
    drive(3000, 50);
    rx_ns = 7.142;
    settle_and_check("drifting rx_sclk");

    // a stopped port clock holds the counts
    for (int c = 0; c < 7; c++) settled[c] = events[c];
    rx_run = 1'b0;
    #(2000.0);
    for (int c = 0; c < 7; c++)
      if (counts[c] !== expected(c, settled[c]))
        fail($sformatf("stopped clock: counter %0d reads %0d, %0d events", c, counts[c], settled[c]));
    rx_run = 1'b1;
    drive(2000, 40);
    settle_and_check("clock returned");

    // the error counters stop at 0xFFFF, good frames run on
    drive(66000, 0, 7'b000_0011);
    settle_and_check("saturation");
    if (counts[1] !== 32'hFFFF) fail($sformatf("counter 1 reads %h after %0d events", counts[1], events[1]));
    if ($isunknown(counts[0]) || counts[0] <= 32'hFFFF) fail($sformatf("counter 0 reads %h after %0d events", counts[0], events[0]));

    // clear zeroes both sides
    rx_clear   = 1'b1;
    core_clear = 1'b1;
    ring_count = 0;
    for (int c = 0; c < 7; c++) events[c] = 0;
    #(5.0 * core_ns);
    for (int c = 0; c < 7; c++)
      if (counts[c] !== 0) fail($sformatf("counter %0d reads %0d in clear", c, counts[c]));
    core_clear = 1'b0;
    #(3.0 * rx_ns);
    rx_clear = 1'b0;
    drive(2000, 30);
    settle_and_check("after clear");

    $display("events after the clear: %0d %0d %0d %0d %0d %0d %0d",
             events[0], events[1], events[2], events[3], events[4], events[5], events[6]);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

endmodule
