// ============================================================================
// uplink_port.sv — one uplink port with its frame buffer and monitor
// ============================================================================

module uplink_port (
  input  logic                 clear,
  input  logic                 core_clk,
  input  logic                 core_rst,

  input  logic                 pad_clk,
  input  logic                 pad_data0,
  input  logic                 pad_data1,
  output logic                 pad_credit,

  output logic                 frm_shown,
  input  logic                 frm_next,
  output logic                 frm_valid,
  input  logic                 frm_ready,
  output router_pkg::rx_word_t frm_word,
  output logic                 port_up,

  output logic                 obs_visible,
  output logic [10:0]          obs_visible_len,

  output logic [5:0]           status,
  output logic [31:0]          counts [8]
);

  import router_pkg::*;

  localparam int LOSS_TIME    = 256;
  localparam int HOLD_TIME    = 1024;
  localparam int PRESENT_GAP  = 32;
  localparam int SETTLE       = 15;

  function automatic logic [9:0] gray10(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] binary10(input logic [9:0] g);
    logic [9:0] b;
    for (int i = 0; i < 10; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // ==========================================================================
  // Receive domain
  // ==========================================================================
  logic        hold, eclk_stop, div_rst;
  logic        rx_sclk, rx_clear, clock_toggle;
  logic        buf_we;
  logic [8:0]  buf_addr;
  logic [71:0] buf_data;
  logic        len_we;
  logic [1:0]  len_index;
  logic [10:0] len_data;
  logic [9:0]  frames_gray;
  logic        writer_ready;
  logic [9:0]  reader_gray, reader_frames_gray;
  logic [3:0]  rx_status;
  logic [6:0]  count_up;

  // Core_clk copies of clear and of the port hold drive the receive side's
  // reset synchronizers. They are placed by the port, so the release meets
  // the rx_sclk period, and keep stops synthesis from merging the four
  // ports' clear copies. The port's own core_clk registers take a second
  // copy, core_clear, because with them on the same copy the placer pulled
  // it away from the synchronizers (crossing 9 at 7.37 ns against 7.14 ns).
  // A copy adds one core_clk cycle to the release only.
  logic clear_copy, core_clear, hold_copy;

  (* keep *) always_ff @(posedge core_clk or posedge clear)
    if (clear) clear_copy <= 1'b1;
    else       clear_copy <= 1'b0;

  (* keep *) always_ff @(posedge core_clk or posedge clear)
    if (clear) core_clear <= 1'b1;
    else       core_clear <= 1'b0;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) hold_copy <= 1'b1;
    else          hold_copy <= hold;

  uplink_rx u_rx (
    .clear              (clear_copy),
    .pad_clk            (pad_clk),
    .pad_data0          (pad_data0),
    .pad_data1          (pad_data1),
    .pad_credit         (pad_credit),
    .hold               (hold_copy),
    .eclk_stop          (eclk_stop),
    .div_rst            (div_rst),
    .rx_sclk            (rx_sclk),
    .rx_clear           (rx_clear),
    .clock_toggle       (clock_toggle),
    .buf_we             (buf_we),
    .buf_addr           (buf_addr),
    .buf_data           (buf_data),
    .len_we             (len_we),
    .len_index          (len_index),
    .len_data           (len_data),
    .frames_gray        (frames_gray),
    .writer_ready       (writer_ready),
    .reader_gray        (reader_gray),
    .reader_frames_gray (reader_frames_gray),
    .status             (rx_status),
    .count_up           (count_up)
  );

  // frame buffer, 512 x 72, written in rx_sclk and read in core_clk
  logic [71:0] buffer [512];
  logic [10:0] lengths [4];
  logic [8:0]  read_addr;
  logic        read_en;
  logic [71:0] read_data;

  always_ff @(posedge rx_sclk) if (buf_we) buffer[buf_addr] <= buf_data;
  always_ff @(posedge rx_sclk) if (len_we) lengths[len_index] <= len_data;
  always_ff @(posedge core_clk) if (read_en) read_data <= buffer[read_addr];

  // second read stage, taken by the EBR output register where it fits
  logic [71:0] read_held;
  always_ff @(posedge core_clk) read_held <= read_data;

  // ==========================================================================
  // Crossings into core_clk
  // ==========================================================================
  logic [9:0] frames_seen;
  logic       toggle_seen, writer_seen;
  logic [3:0] rx_status_seen;

  sync_bit #(.WIDTH (10)) u_frames_sync  (.clk (core_clk), .rst (core_clear), .d (frames_gray),  .q (frames_seen));
  sync_bit #(.WIDTH (4))  u_status_sync  (.clk (core_clk), .rst (core_rst), .d (rx_status), .q (rx_status_seen));
  sync_bit u_toggle_sync (.clk (core_clk), .rst (core_rst), .d (clock_toggle), .q (toggle_seen));
  sync_bit u_writer_sync (.clk (core_clk), .rst (core_rst), .d (writer_ready), .q (writer_seen));

  // the count is converted to binary in its own register stage
  logic [9:0] frames_ptr;
  always_ff @(posedge core_clk or posedge core_clear)
    if (core_clear) frames_ptr <= '0;
    else       frames_ptr <= binary10(frames_seen);

  // ==========================================================================
  // Clock monitor
  // ==========================================================================
  typedef enum logic [1:0] {DOWN, WAIT_CLOCK, START, UP} port_state_t;

  port_state_t state;
  logic        toggle_prev;
  logic [8:0]  quiet;
  logic [10:0] active;
  logic [3:0]  start_settle;
  logic        parked, parked_held;
  logic [31:0] clock_losses;
  logic        lost;

  assign lost = quiet == 9'(LOSS_TIME);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      state        <= DOWN;
      toggle_prev  <= 1'b0;
      quiet        <= 9'(LOSS_TIME);
      active       <= '0;
      start_settle <= '0;
      hold         <= 1'b1;
      eclk_stop    <= 1'b0;
      div_rst      <= 1'b0;
      parked_held  <= 1'b0;
    end else begin
      parked_held <= parked;
      toggle_prev <= toggle_seen;
      if (toggle_seen != toggle_prev) quiet <= '0;
      else if (!lost)                 quiet <= quiet + 9'd1;

      case (state)
        DOWN: begin
          hold      <= 1'b1;
          active    <= '0;
          eclk_stop <= 1'b0;
          div_rst   <= 1'b0;
          if (quiet < 9'(PRESENT_GAP)) state <= WAIT_CLOCK;
        end
        // Hold the port while the returning clock proves steady, and restart
        // the divider halfway so SCLK takes a known phase of ECLK.
        WAIT_CLOCK: begin
          if (quiet >= 9'(PRESENT_GAP)) begin
            state <= DOWN;
          end else begin
            if (active != 11'(HOLD_TIME)) active <= active + 11'd1;
            eclk_stop <= active >= 11'd512 && active < 11'd520;
            div_rst   <= active >= 11'd514 && active < 11'd518;
            if (active == 11'(HOLD_TIME) && parked_held) begin
              state        <= START;
              hold         <= 1'b0;
              start_settle <= '0;
            end
          end
        end
        START: begin
          if (lost) begin
            state <= DOWN;
            hold  <= 1'b1;
          end else if (writer_seen) begin
            start_settle <= start_settle + 4'd1;
            if (start_settle == 4'(SETTLE)) state <= UP;
          end
        end
        default: begin
          if (lost) begin
            state <= DOWN;
            hold  <= 1'b1;
          end
        end
      endcase
    end

  always_ff @(posedge core_clk or posedge core_clear)
    if (core_clear) clock_losses <= '0;
    else if (state == UP && lost && clock_losses[15:0] != 16'hFFFF)
      clock_losses <= {16'd0, clock_losses[15:0] + 16'd1};

  // ==========================================================================
  // Reader
  // ==========================================================================
  // Pointers take no core_rst. When the port is not up the reader finishes
  // the frames already shown to the merge, skips the rest by their headers
  // and parks, and the restarting writer copies its pointers.
  logic        run;
  logic [9:0]  read_ptr, freed_target, freed_ptr, frames_shown, frames_waiting;
  logic        in_frame, header_wait, header_read, skipping;
  logic        header_stage;
  logic        forget, rewind;
  logic [9:0]  frames_done;
  logic [8:0]  words_left;
  logic [2:0]  out_count;
  logic        sending;
  logic        inflight, inflight_stage;
  rx_word_t    out_fifo [4];
  logic [1:0]  out_wr, out_rd;

  assign run = state == UP;

  logic       room, issue, issue_header, issue_skip, pop, show, drained;
  logic [9:0] skip_target;
  logic [9:0] frames_shown_next;
  logic [9:0] data_words;

  // Count comparisons are registered from the next counts. The new-frame
  // flag compares with the count of the previous clock, which only delays
  // a frame by one clock, because the count only rises while the port runs.
  logic unshown, unstarted, skip_left;

  assign room         = out_count < 3'd2;
  assign drained      = !in_frame && !header_wait && (forget || !unstarted);
  assign issue_header = !forget && !in_frame && !header_wait && unstarted && room;
  assign issue_skip   = !run && !rewind && drained && skip_left;
  assign issue        = issue_header || issue_skip || (in_frame && room);
  assign pop          = frm_valid;
  assign show         = run && unshown;
  assign data_words   = 10'((11'(read_held[10:0]) + 11'd7) >> 3);

  assign read_en   = issue;
  assign read_addr = read_ptr[8:0];

  assign frames_shown_next = shown_up ? shown_step : frames_shown;

  always_ff @(posedge core_clk or posedge core_clear)
    if (core_clear) begin
      read_ptr       <= '0;
      freed_target   <= '0;
      freed_ptr      <= '0;
      frames_shown   <= '0;
      frames_waiting <= '0;
      frames_done    <= '0;
    end else if (rewind) begin
      // back to the end of the last frame read in full
      read_ptr       <= freed_target;
      frames_shown   <= frames_done;
      frames_waiting <= '0;
    end else begin
      frames_shown <= frames_shown_next;
      case ({show, issue_header})
        2'b10:   frames_waiting <= waiting_base + 10'd1;
        2'b01:   frames_waiting <= waiting_base - 10'd1;
        default: frames_waiting <= waiting_base;
      endcase
      if ((header_read && skipping) || (issue && in_frame && words_left == 9'd1))
        frames_done <= frames_done + 10'd1;
      if (header_read && skipping) begin
        read_ptr     <= read_ptr + data_words;
        freed_target <= read_ptr + data_words;
      end else if (issue) begin
        read_ptr <= read_ptr + 10'd1;
        if (in_frame && words_left == 9'd1) freed_target <= read_ptr + 10'd1;
      end

      // released one word per clock for the Gray crossing
      if (freed_ptr != freed_target) freed_ptr <= freed_ptr + 10'd1;
    end

  // registered, so no logic glitch reaches the rx_sclk synchronizers
  always_ff @(posedge core_clk or posedge core_clear)
    if (core_clear) begin
      reader_gray        <= '0;
      reader_frames_gray <= '0;
    end else begin
      reader_gray        <= gray10(freed_ptr);
      reader_frames_gray <= gray10(frames_shown);
    end
  assign parked = !run && drained && !skip_left
               && freed_target == read_ptr && freed_ptr == freed_target;

  // The frames to skip are those committed when the port went down. A held
  // writer copies the reader's own count, which must not be chased.
  // Each comparison is made for both outcomes of the step decisions, which
  // arrive late, and the step decisions only select the result.
  logic [9:0] target_after, shown_step, waiting_base;
  logic       shown_up, waiting_clear;
  assign target_after  = run ? frames_ptr : skip_target;
  assign shown_step    = frames_shown + 10'd1;
  assign shown_up      = show || issue_skip;

  // after core_rst the merge has forgotten what it was shown, so skip it all
  assign waiting_clear = forget && !in_frame && !header_wait;
  assign waiting_base  = waiting_clear ? 10'd0 : frames_waiting;

  logic unshown_same, unshown_step, skip_same, skip_step;
  logic waiting_many, waiting_any;
  assign unshown_same = frames_ptr != frames_shown;
  assign unshown_step = frames_ptr != shown_step;
  assign skip_same    = target_after != frames_shown;
  assign skip_step    = target_after != shown_step;
  assign waiting_any  = !waiting_clear && frames_waiting != 10'd0;
  assign waiting_many = !waiting_clear && frames_waiting > 10'd1;

  always_ff @(posedge core_clk or posedge core_clear)
    if (core_clear) begin
      skip_target <= '0;
      unshown     <= 1'b0;
      unstarted   <= 1'b0;
      skip_left   <= 1'b0;
    end else begin
      skip_target <= target_after;
      if (rewind) begin
        unshown   <= frames_ptr != frames_done;
        unstarted <= 1'b0;
        skip_left <= target_after != frames_done;
      end else begin
        unshown   <= shown_up ? unshown_step : unshown_same;
        skip_left <= shown_up ? skip_step : skip_same;
        case ({show, issue_header})
          2'b10:   unstarted <= 1'b1;
          2'b01:   unstarted <= waiting_many;
          default: unstarted <= waiting_any;
        endcase
      end
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      forget          <= 1'b1;
      rewind          <= 1'b1;
      in_frame        <= 1'b0;
      header_wait     <= 1'b0;
      header_read     <= 1'b0;
      header_stage    <= 1'b0;
      skipping        <= 1'b0;
      words_left      <= '0;
      inflight        <= 1'b0;
      inflight_stage  <= 1'b0;
      out_count       <= '0;
      sending         <= 1'b0;
      frm_shown       <= 1'b0;
      out_wr          <= '0;
      out_rd          <= '0;
      obs_visible     <= 1'b0;
      obs_visible_len <= '0;
    end else begin
      rewind <= 1'b0;
      if (parked) forget <= 1'b0;
      header_stage   <= issue_header || issue_skip;
      header_read    <= header_stage;
      inflight_stage <= issue && !issue_skip;
      inflight       <= inflight_stage;
      if (issue_header || issue_skip) begin
        header_wait <= 1'b1;
        skipping    <= issue_skip;
      end

      // header back: the length gives the data word count
      if (header_read) begin
        header_wait <= 1'b0;
        in_frame    <= !skipping && data_words != 0;
        words_left  <= 9'(data_words);
      end else if (issue && in_frame) begin
        words_left <= words_left - 9'd1;
        if (words_left == 9'd1) in_frame <= 1'b0;
      end

      if (inflight) out_wr <= out_wr + 2'd1;
      if (pop) out_rd <= out_rd + 2'd1;
      out_count   <= out_count + 3'(inflight) - 3'(pop);

      // one frame per request, ended by the word that carries its end flag
      if (frm_next)                      sending <= 1'b1;
      else if (pop && frm_word.flags[6]) sending <= 1'b0;
      frm_shown <= show;

      obs_visible     <= show;
      obs_visible_len <= show ? lengths[frames_shown[1:0]] : '0;
    end

  // A word leaves only for a requested frame and while the merge has room,
  // and the merge takes every word it is offered
  assign frm_valid = sending && frm_ready && out_count != 0;
  assign frm_word  = out_fifo[out_rd];

  always_ff @(posedge core_clk) if (inflight) out_fifo[out_wr] <= read_held;

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] rx_counts [7];

  uplink_counters u_counters (
    .rx_sclk    (rx_sclk),
    .rx_clear   (rx_clear),
    .count_up   (count_up),
    .core_clk   (core_clk),
    .core_clear (core_clear),
    .counts     (rx_counts)
  );

  always_comb begin
    for (int c = 0; c < 7; c++) counts[c] = rx_counts[c];
    counts[7] = clock_losses;
  end

  assign port_up = run && rx_status_seen[2];
  assign status  = {run, rx_status_seen[3], rx_status_seen[2], rx_status_seen[1:0], quiet < 9'(PRESENT_GAP)};

endmodule
