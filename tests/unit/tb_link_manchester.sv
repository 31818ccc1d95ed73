// ============================================================================
// tb_link_manchester.sv — credit-line Manchester coder unit test
// ============================================================================

`timescale 1ns / 1ps

module manchester_watch #(
  parameter string NAME = "rx"
) (
  input logic        clk,
  input logic        msg_valid,
  input logic [3:0]  msg_type,
  input logic [3:0]  msg_index,
  input logic [15:0] msg_value,
  input logic        resync
);

  // Messages must arrive in the order sent, without gaps once the first one
  // is in. After a cut line the next message may skip ahead.
  int  next     = -1;
  int  received = 0;
  int  errors   = 0;

  always @(posedge clk) begin
    int found;
    if (msg_valid) begin
      found = -1;
      for (int i = (next < 0 ? 0 : next); i < tb_link_manchester.MESSAGES && found < 0; i++)
        if (tb_link_manchester.messages[i] == {msg_type, msg_index, msg_value}) found = i;
      if (next < 0 && found > 2) begin
        errors++;
        $display("ERROR %s: first message is number %0d", NAME, found);
      end
      if (found < 0 || (next >= 0 && found != next && !resync)) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %s at %0t: message %h %h %h, expected number %0d", NAME, $realtime,
                   msg_type, msg_index, msg_value, next);
      end
      if (found >= 0) next = found + 1;
      received++;
    end
  end

endmodule

module tb_link_manchester;

  localparam int  MESSAGES = 160;
  localparam real TX_NS    = 1000.0 / 140.0;
  localparam real BIT_NS   = 8.0 * TX_NS;

  logic [23:0] messages [MESSAGES];
  int          errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $realtime, what);
  endtask

  function automatic logic [7:0] ref_crc8(input logic [23:0] value);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) crc = (crc[7] ^ value[i]) ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [39:0] frame_of(input logic [23:0] value);
    return {8'hB5, value, ref_crc8(value)};
  endfunction

  // --------------------------------------------------------------------------
  // Message list with no false sync in the back-to-back stream
  // --------------------------------------------------------------------------
  function automatic bit false_window(input logic [23:0] first, input logic [23:0] second);
    logic [79:0] pair;
    logic [39:0] window;
    pair = {frame_of(first), frame_of(second)};
    for (int shift = 1; shift < 40; shift++) begin
      window = pair[79 - shift -: 40];
      if (window[39:32] == 8'hB5 && ref_crc8(window[31:8]) == window[7:0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    for (int m = 0; m < MESSAGES; m++) begin
      do begin
        case ($urandom_range(0, 3))
          0:       messages[m] = {4'd2, 4'd0, 14'd0, 2'($urandom)};
          1:       messages[m] = {4'd1, 4'($urandom_range(0, 3)), 16'($urandom)};
          2:       messages[m] = {8'hB5, 16'($urandom)};
          default: messages[m] = 24'($urandom);
        endcase
      end while (m > 0 && false_window(messages[m - 1], messages[m]));
    end
  end

  // --------------------------------------------------------------------------
  // Clocks: sender, receivers 1 % slow and fast, and nominal
  // --------------------------------------------------------------------------
  logic tx_clk = 1'b0, slow_clk = 1'b0, fast_clk = 1'b0, nominal_clk = 1'b0;

  always #(TX_NS / 2.0)         tx_clk      = ~tx_clk;
  always #(TX_NS * 1.01 / 2.0)  slow_clk    = ~slow_clk;
  always #(TX_NS * 0.99 / 2.0)  fast_clk    = ~fast_clk;

  // same rate as the sender, a fixed fraction of a cycle apart
  initial begin
    #(TX_NS * 0.37);
    forever #(TX_NS / 2.0) nominal_clk = ~nominal_clk;
  end

  logic tx_rst = 1'b0, rx_rst = 1'b0;

  // --------------------------------------------------------------------------
  // Sender under test
  // --------------------------------------------------------------------------
  int          next_message = 0;
  int          taken = 0;
  logic        msg_take;
  logic        line;

  link_manchester_tx u_tx (
    .clk       (tx_clk),
    .rst       (tx_rst),
    .msg_type  (messages[next_message % MESSAGES][23:20]),
    .msg_index (messages[next_message % MESSAGES][19:16]),
    .msg_value (messages[next_message % MESSAGES][15:0]),
    .msg_take  (msg_take),
    .line      (line)
  );

  always @(posedge tx_clk)
    if (!tx_rst && msg_take) begin
      next_message <= next_message + 1;
      taken++;
    end

  // --------------------------------------------------------------------------
  // Line format seen at the sender clock
  // --------------------------------------------------------------------------
  // Find the bit phase from the first 64 clean bit periods, then decode every
  // bit (first half high is 0, first half low is 1) and match frames.
  logic line_history [$];
  int   phase = -1;
  int   decoded_frames = 0;
  int   line_next = -1;
  int   phase_tries = 0;

  function automatic int bit_at(input int start);
    logic first, second;
    first  = line_history[start];
    second = line_history[start + 4];
    for (int i = 1; i < 4; i++)
      if (line_history[start + i] !== first || line_history[start + 4 + i] !== second) return -1;
    if (first === second) return -1;
    return int'(second);
  endfunction

  logic [39:0] line_window = '0;
  int          line_bits   = 0;

  always @(posedge tx_clk) begin
    if (!tx_rst) line_history.push_back(line);

    if (phase < 0 && line_history.size() >= 8 * 66) begin
      for (int candidate = 0; candidate < 8 && phase < 0; candidate++) begin
        bit clean;
        clean = 1'b1;
        for (int n = 0; n < 64; n++) if (bit_at(candidate + 8 * n) < 0) clean = 1'b0;
        if (clean) phase = candidate;
      end
      if (phase >= 0) repeat (phase) void'(line_history.pop_front());
      else begin
        void'(line_history.pop_front());
        phase_tries++;
        if (phase_tries == 4000) begin
          fail("no Manchester bit phase found on the sender line");
          phase = 99;
        end
      end
    end

    if (phase >= 0 && phase != 99 && line_history.size() >= 8) begin
      int value;
      value = bit_at(0);
      repeat (8) void'(line_history.pop_front());
      if (value < 0) fail("Manchester code violation on the sender line");
      line_window = {line_window[38:0], value[0]};
      line_bits++;
      if (line_bits >= 40 && line_window[39:32] == 8'hB5 && ref_crc8(line_window[31:8]) == line_window[7:0]) begin
        int found;
        found = -1;
        for (int i = (line_next < 0 ? 0 : line_next); i < MESSAGES && found < 0; i++)
          if (messages[i] == line_window[31:8]) found = i;
        if (found < 0 || (line_next >= 0 && found != line_next))
          fail($sformatf("sender line frame %h out of order, expected number %0d", line_window, line_next));
        line_next = found + 1;
        decoded_frames++;
        line_bits = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receivers fed by the sender under test
  // --------------------------------------------------------------------------
  logic        slow_valid, fast_valid, slow_active, fast_active;
  logic [3:0]  slow_type, slow_index, fast_type, fast_index;
  logic [15:0] slow_value, fast_value;

  link_manchester_rx u_rx_slow (
    .clk (slow_clk), .rst (rx_rst), .line (line),
    .msg_valid (slow_valid), .msg_type (slow_type), .msg_index (slow_index),
    .msg_value (slow_value), .active (slow_active)
  );
  link_manchester_rx u_rx_fast (
    .clk (fast_clk), .rst (rx_rst), .line (line),
    .msg_valid (fast_valid), .msg_type (fast_type), .msg_index (fast_index),
    .msg_value (fast_value), .active (fast_active)
  );

  manchester_watch #(.NAME("tx to rx, receiver 1% slow")) u_watch_slow (
    .clk (slow_clk), .msg_valid (slow_valid), .msg_type (slow_type), .msg_index (slow_index),
    .msg_value (slow_value), .resync (1'b0)
  );
  manchester_watch #(.NAME("tx to rx, receiver 1% fast")) u_watch_fast (
    .clk (fast_clk), .msg_valid (fast_valid), .msg_type (fast_type), .msg_index (fast_index),
    .msg_value (fast_value), .resync (1'b0)
  );

  // --------------------------------------------------------------------------
  // Receivers fed by a reference coder 1 % slow and fast
  // --------------------------------------------------------------------------
  logic ref_slow_line = 1'b0, ref_fast_line = 1'b0;

  task automatic reference_send(input bit fast, input real bit_ns, input int count);
    logic [39:0] frame;
    for (int m = 0; m < count; m++) begin
      frame = frame_of(messages[m]);
      for (int i = 39; i >= 0; i--) begin
        if (fast) ref_fast_line = ~frame[i];
        else      ref_slow_line = ~frame[i];
        #(bit_ns / 2.0);
        if (fast) ref_fast_line = frame[i];
        else      ref_slow_line = frame[i];
        #(bit_ns / 2.0);
      end
    end
  endtask

  logic        ref_slow_valid, ref_fast_valid, ref_slow_active, ref_fast_active;
  logic [3:0]  ref_slow_type, ref_slow_index, ref_fast_type, ref_fast_index;
  logic [15:0] ref_slow_value, ref_fast_value;

  link_manchester_rx u_rx_ref_slow (
    .clk (nominal_clk), .rst (rx_rst), .line (ref_slow_line),
    .msg_valid (ref_slow_valid), .msg_type (ref_slow_type), .msg_index (ref_slow_index),
    .msg_value (ref_slow_value), .active (ref_slow_active)
  );
  link_manchester_rx u_rx_ref_fast (
    .clk (nominal_clk), .rst (rx_rst), .line (ref_fast_line),
    .msg_valid (ref_fast_valid), .msg_type (ref_fast_type), .msg_index (ref_fast_index),
    .msg_value (ref_fast_value), .active (ref_fast_active)
  );

  manchester_watch #(.NAME("reference coder 1% slow to rx")) u_watch_ref_slow (
    .clk (nominal_clk), .msg_valid (ref_slow_valid), .msg_type (ref_slow_type),
    .msg_index (ref_slow_index), .msg_value (ref_slow_value), .resync (1'b0)
  );
  manchester_watch #(.NAME("reference coder 1% fast to rx")) u_watch_ref_fast (
    .clk (nominal_clk), .msg_valid (ref_fast_valid), .msg_type (ref_fast_type),
    .msg_index (ref_fast_index), .msg_value (ref_fast_value), .resync (1'b0)
  );

  // --------------------------------------------------------------------------
  // Receiver with a line that is cut and restored
  // --------------------------------------------------------------------------
  logic        cut = 1'b0;
  logic        cut_valid, cut_active;
  logic [3:0]  cut_type, cut_index;
  logic [15:0] cut_value;

  link_manchester_rx u_rx_cut (
    .clk (nominal_clk), .rst (rx_rst), .line (cut ? 1'b1 : line),
    .msg_valid (cut_valid), .msg_type (cut_type), .msg_index (cut_index),
    .msg_value (cut_value), .active (cut_active)
  );

  manchester_watch #(.NAME("cut line")) u_watch_cut (
    .clk (nominal_clk), .msg_valid (cut_valid), .msg_type (cut_type), .msg_index (cut_index),
    .msg_value (cut_value), .resync (1'b1)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int samples;
    int received_before;
    $timeformat(-9, 3, " ns", 0);
    #1;
    tx_rst = 1'b1;
    rx_rst = 1'b1;
    #100;
    @(negedge tx_clk) tx_rst = 1'b0;
    rx_rst = 1'b0;

    fork
      reference_send(1'b0, BIT_NS * 1.01, MESSAGES - 4);
      reference_send(1'b1, BIT_NS * 0.99, MESSAGES - 4);
      begin
        // silence on one receiver once its messages are flowing
        wait (taken == 60);
        if (!cut_active) fail("cut-line receiver not active in traffic");
        @(posedge line or negedge line);
        cut = 1'b1;
        samples = 0;
        while (cut_active && samples < 200) begin
          @(posedge nominal_clk);
          samples++;
        end
        $display("silence flagged after %0d samples", samples);
        if (samples < 64 || samples > 76)
          fail($sformatf("silence flagged after %0d samples, expected 64 to 76", samples));
        repeat (400) @(posedge nominal_clk);
        received_before = u_watch_cut.received;
        cut = 1'b0;
        repeat (4 * 320) @(posedge nominal_clk);
        if (!cut_active) fail("cut-line receiver not active after the line returned");
        if (u_watch_cut.received - received_before < 2) fail("no messages after the line returned");
      end
    join_any
    wait (taken >= MESSAGES - 4);
    repeat (2 * 320) @(posedge tx_clk);

    if (!slow_active || !fast_active) fail("receiver not active in traffic");
    if (decoded_frames < MESSAGES - 6) fail($sformatf("only %0d frames decoded from the sender line", decoded_frames));
    if (u_watch_slow.received < MESSAGES - 8)
      fail($sformatf("slow receiver took %0d messages", u_watch_slow.received));
    if (u_watch_fast.received < MESSAGES - 8)
      fail($sformatf("fast receiver took %0d messages", u_watch_fast.received));
    if (u_watch_ref_slow.received < MESSAGES - 6)
      fail($sformatf("receiver of the slow reference took %0d messages", u_watch_ref_slow.received));
    if (u_watch_ref_fast.received < MESSAGES - 6)
      fail($sformatf("receiver of the fast reference took %0d messages", u_watch_ref_fast.received));

    errors += u_watch_slow.errors + u_watch_fast.errors + u_watch_ref_slow.errors
            + u_watch_ref_fast.errors + u_watch_cut.errors;
    $display("%0d messages sent, %0d decoded from the line, received %0d %0d %0d %0d",
             taken, decoded_frames, u_watch_slow.received, u_watch_fast.received,
             u_watch_ref_slow.received, u_watch_ref_fast.received);
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

endmodule
