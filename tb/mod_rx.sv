// ============================================================================
// mod_rx.sv — modulator link receiver with beam buffers and credit
// ============================================================================

`timescale 1ns / 1ps

module mod_rx #(
  parameter int PORT = 0
) (
  input  logic clk_p,
  input  logic data0,
  input  logic data1,
  output logic credit
);

  import tb_pkg::*;

  localparam int BUFFER_BYTES    = 8192;
  localparam int SYNC_IDLE_PAIRS = 256;

  // --------------------------------------------------------------------------
  // Lane bit alignment
  // --------------------------------------------------------------------------
  logic [8:0]  window   [2];
  int          since    [2];
  int          run      [2];
  bit          lane_lock[2];
  bit          lane_paired[2];
  logic [8:0]  lane_q   [2][$];
  int          code_window[$];

  function automatic void unlock();
    for (int l = 0; l < 2; l++) begin
      lane_lock[l]   = 0;
      lane_paired[l] = 0;
      run[l]         = 0;
      lane_q[l].delete();
    end
    code_window.delete();
    idle_pairs = 0;
    drop_frame();
    // credit restarts at minus what the buffers still hold, and the
    // sender's count restarts at zero when it retrains
    for (int b = 0; b < 4; b++) begin
      freed[b]    = -16'(occupancy[b]);
      received[b] = 0;
    end
  endfunction

  function automatic void lane_bit(input int lane, input bit value);
    window[lane] = {window[lane][7:0], value};
    since[lane]++;
    if (!lane_lock[lane]) begin
      if (window[lane] == K_TRAIN) begin
        run[lane]   = (since[lane] == 9) ? run[lane] + 1 : 1;
        since[lane] = 0;
        if (run[lane] >= 32) lane_lock[lane] = 1;
      end
      return;
    end
    if (since[lane] < 9) return;
    since[lane] = 0;
    if (window[lane] == K_ALIGN) begin
      if (!lane_paired[lane] && mod_drop_ps[PORT] != 0 && mod_align_ps[PORT] == 0)
        mod_align_ps[PORT] = longint'($realtime * 1000.0);
      lane_q[lane].delete();
      lane_paired[lane] = 1;
    end else if (window[lane] == K_TRAIN && lane_paired[0] && lane_paired[1]) begin
      unlock();
    end else if (lane_paired[lane]) begin
      lane_q[lane].push_back(window[lane]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Symbol stream, frames and sent-count messages
  // --------------------------------------------------------------------------
  bit           in_frame;
  int           frame_beam;
  int           frame_proto;
  byte unsigned frame_bytes[$];
  int           sync_left;
  logic [7:0]   sync_bytes[3];
  logic [15:0]  freed    [4];
  logic [15:0]  received [4];
  int           occupancy[4];

  function automatic void drop_frame();
    if (in_frame) mod_cut_frames[PORT]++;
    in_frame = 0;
    frame_bytes.delete();
  endfunction

  function automatic void code_error();
    int recent;
    // counted here and judged at the end, since a reset of the transmit side
    // legitimately cuts the symbol stream
    mod_code_errors[PORT]++;
    code_window.push_back(int'(symbol_count));
    recent = 0;
    foreach (code_window[i]) if (symbol_count - code_window[i] < 256) recent++;
    if (recent >= 8) unlock();
  endfunction

  longint symbol_count;

  function automatic void end_frame();
    logic [31:0] crc;
    tb_frame     frame;
    int          length;
    int          beam;

    in_frame = 0;
    length   = frame_bytes.size() - 4;
    crc = crc32_byte(32'hFFFF_FFFF, 8'h40 | 8'(frame_beam << 2) | 8'(frame_proto));
    for (int i = 0; i < length; i++) crc = crc32_byte(crc, frame_bytes[i]);
    crc = ~crc;
    if (length < 1 || crc != {frame_bytes[length+3], frame_bytes[length+2],
                              frame_bytes[length+1], frame_bytes[length]}) begin
      mod_crc_errors[PORT]++;
      tb_error($sformatf("downlink %0d frame with bad CRC, %0d bytes", PORT, length));
      frame_bytes.delete();
      return;
    end

    beam = 4 * PORT + frame_beam;
    received[frame_beam] = received[frame_beam] + 16'(length);
    occupancy[frame_beam] += length;
    mod_occupancy[beam] = occupancy[frame_beam];
    if (occupancy[frame_beam] > mod_peak[beam]) mod_peak[beam] = occupancy[frame_beam];
    if (occupancy[frame_beam] > BUFFER_BYTES) begin
      mod_overflows[PORT]++;
      tb_error($sformatf("beam %0d buffer overrun: %0d bytes held", beam, occupancy[frame_beam]));
    end

    frame = new();
    frame.port    = PORT;
    frame.beam    = beam;
    frame.proto   = frame_proto;
    frame.time_ps = longint'($realtime * 1000.0);
    for (int i = 0; i < length; i++) frame.bytes.push_back(frame_bytes[i]);
    rx_frames.push_back(frame);
    mod_frames[PORT]++;
    frame_bytes.delete();
  endfunction

  function automatic void take_sync();
    logic [15:0] count;
    int          beam;
    beam  = int'(sync_bytes[0][1:0]);
    count = {sync_bytes[1], sync_bytes[2]};
    if (crc8_of3(sync_bytes[0], sync_bytes[1], sync_bytes[2]) != symbol_crc) begin
      mod_sync_bad[PORT]++;
      return;
    end
    mod_sync_good[PORT]++;
    if (count != received[beam]) mod_sync_repairs[PORT]++;
    received[beam] = count;
    freed[beam]    = count - 16'(occupancy[beam]);
  endfunction

  logic [7:0] symbol_crc;

  function automatic void take_symbol(input logic [8:0] s);
    symbol_count++;
    if (sync_left > 0) begin
      if (s[8]) begin
        sync_left = 0;
        mod_sync_bad[PORT]++;
      end else begin
        if (sync_left > 1) sync_bytes[4 - sync_left] = s[7:0];
        else begin
          symbol_crc = s[7:0];
          take_sync();
        end
        sync_left--;
        return;
      end
    end
    if (!s[8]) begin
      if (in_frame) frame_bytes.push_back(s[7:0]);
      else code_error();
      return;
    end
    casez (s)
      9'b1_0100_????: begin
        if (in_frame) drop_frame();
        in_frame    = 1;
        frame_beam  = int'(s[3:2]);
        frame_proto = int'(s[1:0]);
        frame_bytes.delete();
      end
      K_EOF:   if (in_frame) end_frame(); else code_error();
      K_ABORT: begin
        if (in_frame) mod_aborts[PORT]++;
        in_frame = 0;
        frame_bytes.delete();
      end
      K_IDLE:  if (in_frame) begin drop_frame(); code_error(); end
      9'b1_1000_00??: begin
        drop_frame();
        sync_bytes[0] = s[7:0];
        sync_left     = 3;
      end
      default: begin
        drop_frame();
        code_error();
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Sent-count spacing
  // --------------------------------------------------------------------------
  // Every run of 256 idle pairs must hold a K_SYNC. Frames between idle
  // pairs neither count nor restart the run, and a loss of lock restarts it.
  // A run is reported when its K_SYNC arrives, or at 4,096 pairs if none
  // does.
  int idle_pairs;

  function automatic void idle_pair(input logic [8:0] first, input logic [8:0] second);
    if ((first & 9'h1FC) == K_SYNC || (second & 9'h1FC) == K_SYNC) begin
      if (idle_pairs > SYNC_IDLE_PAIRS)
        tb_error($sformatf("downlink %0d sent %0d idle symbol pairs between sent-count messages, more than %0d",
                           PORT, idle_pairs, SYNC_IDLE_PAIRS));
      idle_pairs = 0;
    end else if (first == K_IDLE && second == K_IDLE && !in_frame && sync_left == 0) begin
      idle_pairs++;
      if (idle_pairs == 16 * SYNC_IDLE_PAIRS)
        tb_error($sformatf("downlink %0d sent %0d idle symbol pairs and no sent-count message", PORT, idle_pairs));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sampling at mid-bit after every edge of the forwarded clock
  // --------------------------------------------------------------------------
  real last_clock_edge;

  initial begin
    real offset;
    for (int l = 0; l < 2; l++) begin
      window[l] = 0; since[l] = 0; run[l] = 0; lane_lock[l] = 0; lane_paired[l] = 0;
    end
    in_frame     = 0;
    sync_left    = 0;
    symbol_count = 0;
    idle_pairs   = 0;
    for (int b = 0; b < 4; b++) begin
      freed[b] = 0; received[b] = 0; occupancy[b] = 0;
    end
    last_clock_edge = 0.0;
    offset = LINK_BIT_NS / 2.0;
    forever begin
      @(clk_p);
      if (last_clock_edge > 0.0 && $realtime - last_clock_edge < 2.0 * LINK_BIT_NS)
        offset = ($realtime - last_clock_edge) / 2.0;
      last_clock_edge = $realtime;
      #(offset);
      if (mod_silent[PORT]) continue;
      lane_bit(0, data0);
      lane_bit(1, data1);
      mod_locked[PORT] = lane_lock[0] && lane_lock[1];
      mod_paired[PORT] = lane_paired[0] && lane_paired[1];
      while (lane_q[0].size() > 0 && lane_q[1].size() > 0) begin
        logic [8:0] first, second;
        first  = lane_q[0].pop_front();
        second = lane_q[1].pop_front();
        take_symbol(first);
        take_symbol(second);
        idle_pair(first, second);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer drain
  // --------------------------------------------------------------------------
  initial begin
    real budget[4];
    int  take;
    for (int b = 0; b < 4; b++) budget[b] = 0.0;
    forever begin
      #100.0;
      for (int b = 0; b < 4; b++) begin
        budget[b] += mod_drain_mbps[PORT] / 80.0;
        take = int'(budget[b]);
        if (take > occupancy[b]) take = occupancy[b];
        if (occupancy[b] == 0) budget[b] = 0.0;
        else budget[b] -= real'(take);
        occupancy[b] -= take;
        freed[b] = freed[b] + 16'(take);
        mod_occupancy[4 * PORT + b] = occupancy[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit line transmitter: STATUS, then CREDIT for beams 0 to 3
  // --------------------------------------------------------------------------
  function automatic logic [39:0] message(input int kind, input int index, input logic [15:0] value);
    logic [7:0] head;
    head = {4'(kind), 4'(index)};
    return {MSG_SYNC, head, value, crc8_of3(head, value[15:8], value[7:0])};
  endfunction

  initial begin
    logic [39:0] word;
    real         half_bit;
    real         ppm;
    int          slot;
    bit          was_silent;
    bit          dropping, reporting;

    credit     = 1'b0;
    dropping   = 0;
    reporting  = 0;
    slot       = 0;
    was_silent = 0;
    ppm        = mod_ppm[PORT];
    #(3.0 + 1.1 * PORT);
    forever begin
      if (mod_silent[PORT]) begin
        was_silent = 1;
        unlock();
        mod_locked[PORT] = 0;
        mod_paired[PORT] = 0;
        #(CREDIT_BIT_NS);
        continue;
      end
      if (was_silent) begin
        // the modulator restarted: empty buffers, counts from zero
        was_silent = 0;
        for (int b = 0; b < 4; b++) begin
          freed[b] = 0; received[b] = 0; occupancy[b] = 0;
          mod_occupancy[4 * PORT + b] = 0;
        end
      end
      // A loss of lock during a frame is reported at once, and STATUS
      // follows STATUS until the lanes lock again.
      if (mod_drop_lock[PORT] && in_frame && !dropping) begin
        unlock();
        mod_locked[PORT] = 0;
        mod_paired[PORT] = 0;
        dropping  = 1;
        reporting = 1;
        mod_drop_ps[PORT] = 0;
        mod_align_ps[PORT] = 0;
        mod_relock_status_ps[PORT] = 0;
        word = message(MSG_STATUS, 0, 16'h0);
      end else if (reporting) begin
        word = message(MSG_STATUS, 0, {14'h0, mod_paired[PORT], mod_locked[PORT]});
        if (mod_locked[PORT]) begin
          reporting = 0;
          slot      = 1;
        end
      end else begin
        if (slot == 0) word = message(MSG_STATUS, 0, {14'h0, mod_paired[PORT], mod_locked[PORT]});
        else           word = message(MSG_CREDIT, slot - 1, freed[slot - 1]);
        slot = (slot + 1) % 5;
      end
      ppm = ppm + real'($urandom_range(0, 20)) / 10.0 - 1.0;
      if (ppm > 100.0)  ppm = 100.0;
      if (ppm < -100.0) ppm = -100.0;
      half_bit = CREDIT_BIT_NS / 2.0 / (1.0 + ppm * 1.0e-6);
      for (int i = 39; i >= 0; i--) begin
        // a lost clock stops the line within half a bit
        if (mod_silent[PORT]) break;
        credit = ~word[i];
        #(half_bit);
        credit = word[i];
        #(half_bit);
      end
      if (dropping && mod_drop_ps[PORT] == 0) mod_drop_ps[PORT] = longint'($realtime * 1000.0);
      else if (dropping && word[8] && mod_relock_status_ps[PORT] == 0)
        mod_relock_status_ps[PORT] = longint'($realtime * 1000.0);
      if (dropping && !reporting && mod_relock_status_ps[PORT] != 0) begin
        dropping = 0;
        mod_drop_lock[PORT] = 0;
      end
    end
  end

endmodule
