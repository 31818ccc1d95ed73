// ============================================================================
// uplink_counters.sv — receive event counters kept in core_clk
// ============================================================================

module uplink_counters (
  input  logic        rx_sclk,
  input  logic        rx_clear,
  input  logic [6:0]  count_up,

  input  logic        core_clk,
  input  logic        core_clear,
  output logic [31:0] counts [7]
);

  function automatic logic [2:0] binary3(input logic [2:0] g);
    return {g[2], ^g[2:1], ^g};
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] b);
    return b ^ (b >> 1);
  endfunction

  // The step is added to the low three bits, whose carry steps the upper
  // bits. Only an overflow of the low bits with the upper bits all ones
  // saturates, so the full-width select is not built.
  function automatic logic [15:0] saturate16(input logic [15:0] count, input logic [2:0] step);
    logic [3:0]  low;
    logic        top;
    logic [12:0] high;
    low  = {1'b0, count[2:0]} + {1'b0, step};
    top  = &count[15:3];
    high = low[3] && !top ? count[15:3] + 13'd1 : count[15:3];
    return {high, low[3] && top ? 3'b111 : low[2:0]};
  endfunction

  // ==========================================================================
  // Event counts, rx_sclk
  // ==========================================================================
  // Each counter's events leave the port clock as a 3-bit Gray count, so
  // these registers load only their own step logic and the synchronizer.
  logic [6:0][2:0] event_gray;

  always_ff @(posedge rx_sclk or posedge rx_clear)
    if (rx_clear) event_gray <= '0;
    else
      for (int c = 0; c < 7; c++)
        if (count_up[c]) event_gray[c] <= gray3(binary3(event_gray[c]) + 3'd1);

  // ==========================================================================
  // Counters, core_clk
  // ==========================================================================
  logic [6:0][2:0] events_seen, events_last, events_step;
  logic [31:0]     frames_good;
  logic [15:0]     errors [6];

  sync_bit #(.WIDTH (21)) u_event_sync (.clk (core_clk), .rst (core_clear), .d (event_gray), .q (events_seen));

  // Up to seven Gray steps are taken whole, and a sample can be one step early
  // or late, so core_clk must run above a sixth of rx_sclk. Cleared only at
  // power-on, so the counts survive a lost clock.
  always_ff @(posedge core_clk or posedge core_clear)
    if (core_clear) begin
      events_last <= '0;
      events_step <= '0;
      frames_good <= '0;
      for (int c = 0; c < 6; c++) errors[c] <= '0;
    end else begin
      for (int c = 0; c < 7; c++) begin
        events_last[c] <= binary3(events_seen[c]);
        events_step[c] <= binary3(events_seen[c]) - events_last[c];
      end

      frames_good <= frames_good + 32'(events_step[0]);
      for (int c = 0; c < 6; c++)
        errors[c] <= saturate16(errors[c], events_step[c + 1]);
    end

  // good frames wrap at 32 bits, the error counts stop at 0xFFFF
  always_comb begin
    counts[0] = frames_good;
    for (int c = 1; c < 7; c++) counts[c] = {16'd0, errors[c - 1]};
  end

endmodule
