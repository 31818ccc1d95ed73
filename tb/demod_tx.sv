// ============================================================================
// demod_tx.sv — demodulator link transmitter with credit receiver
// ============================================================================

`timescale 1ns / 1ps

module demod_tx #(
  parameter int PORT         = 0,
  parameter bit CREDIT_CHECK = 1
) (
  output logic clk_p,
  output logic data0,
  output logic data1,
  input  logic credit
);

  import tb_pkg::*;

  localparam int FIFO_WORDS = 512;

  // --------------------------------------------------------------------------
  // Transmit state
  // --------------------------------------------------------------------------
  typedef enum int { TRAIN, ALIGN, RUN } state_e;

  state_e      state;
  int          align_left;
  int          symbols[$];          // [8:0] symbol, [16] stop the clock after it
  logic [15:0] sent;
  logic [15:0] freed;
  int          pairs_since_align;
  int          pairs_since_sync;
  int          frames_since_sync;
  bit          sync_due;
  real         ppm;
  real         edge_at;
  int          bit_count;
  real         next_start_ns;
  real         holdoff_until;
  bit          far_ready;
  bit          burst_sent;
  bit          credit_pending;

  function automatic void count_outstanding();
    tx_outstanding[PORT] = int'(16'(sent - freed));
  endfunction

  function automatic int frame_cost(input int length);
    return 1 + (length + 7) / 8;
  endfunction

  function automatic void push_sync();
    logic [7:0] check;
    check = crc8_of3(K_SYNC[7:0], sent[15:8], sent[7:0]);
    if (tx_sync_faults[PORT] > 0) begin
      check = ~check;
      tx_sync_faults[PORT]--;
    end
    if (credit_pending) tx_sync_first[PORT] = 1;
    symbols.push_back(int'(K_SYNC));
    symbols.push_back(int'(sent[15:8]));
    symbols.push_back(int'(sent[7:0]));
    symbols.push_back(int'(check));
    tx_syncs[PORT]++;
    frames_since_sync = 0;
    pairs_since_sync  = 0;
    sync_due          = 0;
  endfunction

  function automatic void push_frame(tb_packet p);
    logic [8:0]  sof;
    logic [31:0] crc;
    int          length;
    int          stop_mark;

    length = p.length();
    sof    = K_SOF | 9'(p.proto);
    crc    = crc32_byte(32'hFFFF_FFFF, sof[7:0]);
    foreach (p.bytes[i]) crc = crc32_byte(crc, p.bytes[i]);
    crc = ~crc;
    if (p.fault == FAULT_CRC) crc[3] = ~crc[3];
    stop_mark = (p.fault == FAULT_CLOCK_STOP) ? 32'h1_0000 : 0;

    symbols.push_back(int'(sof));
    for (int i = 0; i < length; i++) begin
      if (i == p.cut_at) begin
        case (p.fault)
          FAULT_CUT:   begin sync_due = 1; break; end
          FAULT_ABORT: begin symbols.push_back(int'(K_ABORT)); break; end
          FAULT_CODE:  symbols.push_back(int'(K_BAD));
          default: ;
        endcase
      end
      symbols.push_back(int'(p.bytes[i]) | ((i == p.cut_at) ? stop_mark : 0));
    end
    if (p.fault inside {FAULT_NONE, FAULT_CRC, FAULT_CODE, FAULT_CLOCK_STOP}) begin
      for (int i = 0; i < 4; i++) symbols.push_back(int'(crc[8*i +: 8]));
      symbols.push_back(int'(K_EOF));
    end

    sent = sent + 16'(frame_cost(length));
    count_outstanding();
    frames_since_sync++;
    if (p.fault != FAULT_NONE) begin
      sync_due = 1;
      tx_bad_frames[PORT]++;
    end
    tx_frames[PORT]++;
    p.sent_ps = longint'($realtime * 1000.0);
    sent_by_tag[tag_key(PORT, p.seq)] = p;
    if (p.fault == FAULT_NONE) good_frames[PORT].push_back(p);
  endfunction

  // one step of symbol supply; only called while running
  function automatic void supply();
    tb_packet p;
    int       outstanding;

    // A burst of code errors between frames takes the receiver out of
    // lock. No frame follows it until the retrain, since a frame sent into
    // a receiver that is out of lock is lost without a count.
    if (tx_code_burst[PORT] > 0) begin
      for (int i = 0; i < tx_code_burst[PORT]; i++) symbols.push_back(int'(K_BAD));
      tx_code_burst[PORT] = 0;
      burst_sent = 1;
      return;
    end
    if (symbols.size() == 0 && pairs_since_align >= 4000) begin
      symbols.push_back(int'(K_ALIGN));
      symbols.push_back(int'(K_ALIGN));
      pairs_since_align = 0;
      return;
    end
    if (sync_due || frames_since_sync >= 8 || pairs_since_sync >= 200) begin
      push_sync();
      return;
    end
    // no frame starts while the far end reports its logic not ready
    if (tx_queue[PORT].size() > 0 && $realtime >= next_start_ns && far_ready && !burst_sent) begin
      p = tx_queue[PORT][0];
      outstanding = int'(16'(sent - freed));
      if (!CREDIT_CHECK || outstanding + frame_cost(p.length()) <= FIFO_WORDS) begin
        void'(tx_queue[PORT].pop_front());
        push_frame(p);
        if (tx_rate_pps[PORT] > 0.0) begin
          if (next_start_ns < $realtime - 1000.0) next_start_ns = $realtime;
          next_start_ns = next_start_ns + 1.0e9 / tx_rate_pps[PORT];
        end
        return;
      end
      tx_credit_stalls[PORT]++;
    end
    symbols.push_back(int'(K_IDLE));
  endfunction

  task automatic next_pair(output logic [8:0] s0, output logic [8:0] s1, output bit stop);
    int first, second;
    stop = 0;
    case (state)
      TRAIN: begin
        s0 = K_TRAIN;
        s1 = K_TRAIN;
        if (tx_far_locked[PORT]) begin
          state      = ALIGN;
          align_left = 16;
        end
      end
      ALIGN: begin
        s0 = K_ALIGN;
        s1 = K_ALIGN;
        align_left--;
        if (align_left == 0) begin
          state = RUN;
          tx_lock_ps[PORT] = longint'($realtime * 1000.0);
        end
      end
      default: begin
        while (symbols.size() < 2) supply();
        first  = symbols.pop_front();
        second = symbols.pop_front();
        s0 = first[8:0];
        s1 = second[8:0];
        stop = first[16] || second[16];
        pairs_since_align++;
        pairs_since_sync++;
      end
    endcase
  endtask

  // far end lost: drop the frame in flight and start over, deaf to the
  // credit line for four message times so that no message sent before the
  // far end saw the new training is taken as current
  function automatic void restart();
    symbols.delete();
    state             = TRAIN;
    sent              = 0;
    freed             = 0;
    holdoff_until     = $realtime + 160.0 * CREDIT_BIT_NS;
    far_ready         = 0;
    burst_sent        = 0;
    credit_pending    = 1;
    tx_sync_first[PORT] = 0;
    tx_retrains[PORT]++;
    count_outstanding();
    pairs_since_align = 0;
    pairs_since_sync  = 0;
    frames_since_sync = 0;
    sync_due          = 0;
    tx_far_locked[PORT] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Bit clock with slow drift
  // --------------------------------------------------------------------------
  task automatic next_edge();
    bit_count++;
    if (bit_count % 512 == 0) begin
      ppm = ppm + real'($urandom_range(0, 40)) / 20.0 - 1.0;
      if (ppm > 100.0)  ppm = 100.0;
      if (ppm < -100.0) ppm = -100.0;
    end
    edge_at = edge_at + LINK_BIT_NS / (1.0 + ppm * 1.0e-6);
    if (edge_at > $realtime) #(edge_at - $realtime);
  endtask

  initial begin
    logic [8:0] s0, s1;
    bit         stop;

    clk_p = 1'b0;
    data0 = 1'b0;
    data1 = 1'b0;
    restart();
    next_start_ns = 0.0;
    ppm       = tx_ppm[PORT];
    bit_count = 0;
    #(1.0 + 0.37 * PORT);
    edge_at = $realtime;

    forever begin
      next_pair(s0, s1, stop);
      for (int b = 8; b >= 0; b--) begin
        if (tx_stop[PORT]) begin
          wait (!tx_stop[PORT]);
          edge_at = $realtime;
          tx_clock_return_ps[PORT] = longint'($realtime * 1000.0);
        end
        next_edge();
        data0 = s0[b];
        data1 = s1[b];
        // the clock lane runs a quarter period behind, centred in the bit
        clk_p <= #(LINK_BIT_NS / 2.0) ~clk_p;
      end
      if (stop) begin
        #(tx_stop_ns[PORT]);
        edge_at = $realtime;
        tx_clock_return_ps[PORT] = longint'($realtime * 1000.0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit line receiver (Manchester, edge timed)
  // --------------------------------------------------------------------------
  real         last_edge;
  bit          aligned;
  bit          last_was_mid;
  logic [39:0] window;
  int          bits_since_message;

  function automatic void take_bit(input bit value);
    logic [7:0] check;
    window = {window[38:0], value};
    bits_since_message++;
    if (bits_since_message < 40 || window[39:32] != MSG_SYNC) return;
    check = crc8_of3(window[31:24], window[23:16], window[15:8]);
    if (check != window[7:0]) return;
    bits_since_message = 0;
    if ($realtime < holdoff_until) return;
    case (int'(window[31:28]))
      MSG_STATUS: begin
        // the receiver lost lock, so the sender retrains
        if (!window[8] && state != TRAIN) begin
          note($sformatf("uplink %0d far end lost lock, retraining", PORT));
          restart();
          return;
        end
        far_ready = window[9];
        if (window[8] != tx_far_locked[PORT])
          note($sformatf("uplink %0d far end reports %s", PORT, window[8] ? "lock" : "no lock"));
        tx_far_locked[PORT] = window[8];
        tx_status_msgs[PORT]++;
      end
      MSG_CREDIT: begin
        if (window[27:24] == 0) begin
          freed = window[23:8];
          if (CREDIT_CHECK && 16'(sent - freed) > 16'(FIFO_WORDS))
            tb_error($sformatf("uplink %0d credit beyond the words sent: sent %0d, freed %0d",
                               PORT, sent, freed));
          count_outstanding();
          if (credit_pending) tx_first_credit[PORT] = tx_outstanding[PORT];
          credit_pending = 0;
        end
        tx_credit_msgs[PORT]++;
      end
      default: ;
    endcase
  endfunction

  initial begin
    real now, gap;
    last_edge          = 0.0;
    aligned            = 0;
    bits_since_message = 0;
    forever begin
      @(credit);
      now = $realtime;
      gap = now - last_edge;
      last_edge = now;
      if (!tx_line_up[PORT]) begin
        note($sformatf("uplink %0d credit line toggling", PORT));
        tx_line_up[PORT] = 1;
        aligned = 0;
      end
      if (gap > 0.75 * CREDIT_BIT_NS && gap < 1.5 * CREDIT_BIT_NS) begin
        aligned      = 1;
        last_was_mid = 1;
        take_bit(credit);
      end else if (gap > 0.25 * CREDIT_BIT_NS && gap <= 0.75 * CREDIT_BIT_NS) begin
        if (aligned) begin
          if (last_was_mid) last_was_mid = 0;
          else begin
            last_was_mid = 1;
            take_bit(credit);
          end
        end
      end else aligned = 0;
    end
  end

  // silence: eight bit times without a transition
  initial begin
    tx_line_up[PORT] = 0;
    forever begin
      #(CREDIT_BIT_NS);
      if (tx_line_up[PORT] && $realtime - last_edge > 8.0 * CREDIT_BIT_NS) begin
        tx_line_up[PORT] = 0;
        tx_line_losses[PORT]++;
        restart();
      end
    end
  end

endmodule
