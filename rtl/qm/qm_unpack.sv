// ============================================================================
// qm_unpack.sv — port transmit buffer, descriptor check and unpacking
// ============================================================================

module qm_unpack #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lost,
  input  logic        port_reset,
  input  logic [6:0]  queue_index,

  // buffer input
  input  logic        push,
  input  logic [71:0] push_word,
  output logic [4:0]  level,

  // engine commands
  input  logic        accept,
  input  logic        clear,
  input  logic        set_offset,
  input  logic [3:0]  offset_value,
  input  logic        start_desc,
  input  logic        start_body,
  input  logic        stop,
  input  logic        mark,
  input  logic        extend_ack,

  // descriptor check, shared by the ports in the engine
  output logic [31:0] desc_view,
  output logic        desc_ready,
  output logic        desc_first_ready,
  output logic        desc_second,
  input  logic        desc_apply,
  input  logic        desc_take_in,
  input  logic [2:0]  desc_size_in,
  input  logic        desc_load_length,
  input  logic [10:0] desc_length_in,
  input  logic        desc_load_proto,
  input  logic [1:0]  desc_proto_in,
  input  logic        desc_load_nh,
  input  logic [11:0] desc_nh_in,
  input  logic        desc_push_in,
  input  logic        desc_extend_in,
  input  logic        desc_done_in,
  input  logic        desc_bad_in,

  // descriptor and window state
  output logic        desc_extend,
  output logic        desc_done,
  output logic        desc_bad,
  output logic [10:0] length,
  output logic        finished,
  output logic        drained,
  output logic        idle,

  // the same flags as they will be in the next cycle
  output logic        desc_extend_next,
  output logic        desc_done_next,
  output logic        desc_bad_next,
  output logic [10:0] length_next,
  output logic        finished_next,
  output logic        idle_next,
  output logic [1:0]  window_words,
  output logic [3:0]  offset,
  output logic [71:0] oldest_word,

  output logic        dq_valid,
  input  logic        dq_ready,
  output router_pkg::pkt_word_t dq_word,
  output router_pkg::deq_meta_t dq_meta
);

  import router_pkg::*;

  logic cancel;
  assign cancel = lost || port_reset;

  // --------------------------------------------------------------------------
  // Transmit buffer
  // --------------------------------------------------------------------------
  logic [71:0] buffer [16];
  logic [3:0]  write_ptr, read_ptr;
  logic        pop;
  logic [71:0] pop_word;

  always_ff @(posedge clk)
    if (push) buffer[write_ptr] <= push_word;

  // An empty buffer passes the pushed word straight to the window, which
  // wins back the cycle of the engine's word-return register.
  assign pop_word = (level == '0) ? push_word : buffer[read_ptr];

  // --------------------------------------------------------------------------
  // Unpacking window
  // --------------------------------------------------------------------------
  // The window holds a third word, so a pop never waits for the bytes taken
  // in the same cycle. Only the first two words are ever viewed.
  logic [71:0]  window [3];
  logic         retire, retire_out, retire_desc, fits_out;
  logic [4:0]   sum_out, sum_desc;
  logic [3:0]   offset_next;
  logic         body, decoding, desc_step;
  logic [10:0]  remaining;
  logic         sop_pending;
  logic         out_take;
  logic [3:0]   out_bytes;
  logic         desc_take;
  logic [2:0]   desc_size;
  logic [7:0]   ubuf [8];
  logic [143:0] window_bits;
  logic [63:0]  window_view;
  logic [119:0] shift_eight;
  logic [87:0]  shift_four;
  logic [71:0]  shift_two;

  assign window_bits = {window[0], window[1]};
  assign oldest_word = window[0];

  // four binary steps, because the offset never exceeds 8
  assign shift_eight = offset[3] ? {window_bits[79:0], 40'd0} : window_bits[143:24];
  assign shift_four  = offset[2] ? shift_eight[87:0]  : shift_eight[119:32];
  assign shift_two   = offset[1] ? shift_four[71:0]   : shift_four[87:16];
  assign window_view = offset[0] ? shift_two[63:0]    : shift_two[71:8];

  always_comb
    for (int n = 0; n < 8; n++) ubuf[n] = window_view[63 - 8*n -: 8];

  // The two tests of remaining are kept in registers beside it, and the
  // fit and retire tests of a take of fewer than eight bytes are read from
  // tables, so the take waits for no carry chain.
  logic remaining_some, remaining_eight;

  function automatic logic [127:0] short_table(input logic retire_test);
    logic [127:0] table_bits;
    for (int index = 0; index < 128; index++) begin
      int sum;
      sum = (index >> 3) + (index & 7);
      table_bits[index] = retire_test ? sum >= 9 : sum <= 9;
    end
    return table_bits;
  endfunction

  localparam logic [127:0] SHORT_FITS   = short_table(1'b0);
  localparam logic [127:0] SHORT_RETIRE = short_table(1'b1);

  // Both byte counts are summed ahead, so the take selects only the result.
  // Two window words always hold the eight bytes of a take, and one word
  // holds them when they end within it.
  always_comb begin
    out_bytes   = remaining_eight ? 4'd8 : {1'b0, remaining[2:0]};
    sum_out     = 5'(offset) + 5'(out_bytes);
    fits_out    = window_words[1] || (window_words == 2'd1
                  && (remaining_eight ? offset[3:1] == 3'd0 : SHORT_FITS[{offset, remaining[2:0]}]));
    out_take    = body && !lost && remaining_some && fits_out && (!dq_valid || dq_ready);
    sum_desc    = 5'(offset) + 5'(desc_size);
    retire_out  = remaining_eight ? offset != 4'd0 : SHORT_RETIRE[{offset, remaining[2:0]}];
    retire_desc = sum_desc >= 5'd9;
    retire      = out_take ? retire_out : desc_take && retire_desc;
    if (out_take)       offset_next = retire_out  ? 4'(sum_out - 5'd9)  : sum_out[3:0];
    else if (desc_take) offset_next = retire_desc ? 4'(sum_desc - 5'd9) : sum_desc[3:0];
    else                offset_next = offset;
    pop = (level != '0 || push) && window_words != 2'd3 && !clear;
  end

  logic [1:0]  proto;
  logic        push_label;
  logic [11:0] nh;

  assign desc_view   = {ubuf[0], ubuf[1], ubuf[2], ubuf[3]};
  assign desc_second = desc_step;
  // bytes on hand: 10 or more in two words, 9 - offset in one
  logic holds_two, holds_four;
  assign holds_two  = window_words[1] || (window_words == 2'd1 && offset <= 4'd7);
  assign holds_four = window_words[1] || (window_words == 2'd1 && offset <= 4'd5);

  assign desc_ready  = decoding && (((VARIANT == ACCESS) || desc_step) ? holds_four : holds_two);
  assign desc_first_ready = (VARIANT == ACCESS) ? holds_four : holds_two;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  pkt_word_t out_word;
  logic      abort_pending, mark_pending, owed;
  logic      abort_send, mark_send;

  always_comb begin
    out_word        = '0;
    out_word.sop    = sop_pending;
    out_word.eop    = remaining <= 11'd8;
    out_word.nbytes = (remaining >= 11'd8) ? 3'd0 : remaining[2:0];
    for (int i = 0; i < 8; i++)
      if (4'(i) < out_bytes) out_word.data[63 - 8*i -: 8] = ubuf[i];
  end

  logic abort_next, mark_next;

  assign abort_send = abort_pending && (!dq_valid || dq_ready);
  assign mark_send  = mark_pending && !abort_pending && !lost && (!dq_valid || dq_ready);
  assign finished   = !remaining_some;
  assign drained    = finished && !(dq_valid && !dq_ready);
  // The engine acts only for a port that is up while the SRAM side is
  // ready, so the reset inputs are left out of idle.
  assign idle       = !abort_pending && !mark_pending && !mark;

  // The engine reads idle_next for the port that it acts for a cycle later,
  // which is never a port that it marks in this cycle, so mark is left out.
  always_comb begin
    abort_next = abort_pending || (lost && owed);
    mark_next  = (mark_pending || mark) && !lost;
    if (port_reset || abort_send || mark_send) begin
      abort_next = 1'b0;
      mark_next  = 1'b0;
    end
  end

  assign idle_next = !abort_next && !mark_next;

  // A dequeue cut by an SRAM loss still ends on the port with a desc_err
  // word, so the downlink aborts the frame instead of waiting for its end.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dq_valid      <= 1'b0;
      dq_word       <= '0;
      dq_meta       <= '0;
      owed          <= 1'b0;
      abort_pending <= 1'b0;
      mark_pending  <= 1'b0;
    end else if (port_reset) begin
      dq_valid      <= 1'b0;
      owed          <= 1'b0;
      abort_pending <= 1'b0;
      mark_pending  <= 1'b0;
    end else begin
      if (dq_valid && dq_ready) dq_valid <= 1'b0;
      abort_pending <= abort_next;
      mark_pending  <= mark_next;

      if (abort_send || mark_send) begin
        owed             <= 1'b0;
        dq_valid         <= 1'b1;
        dq_word          <= '0;
        dq_word.sop      <= 1'b1;
        dq_word.eop      <= 1'b1;
        dq_meta          <= '0;
        dq_meta.queue    <= queue_index;
        dq_meta.desc_err <= 1'b1;
      end else if (out_take) begin
        dq_valid <= 1'b1;
        dq_word  <= out_word;
        if (out_word.eop) owed <= 1'b0;
        if (sop_pending) begin
          dq_meta        <= '0;
          dq_meta.queue  <= queue_index;
          dq_meta.length <= length;
          dq_meta.nh     <= nh;
          dq_meta.proto  <= proto;
          dq_meta.push   <= push_label;
        end
      end
      if (accept) owed <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Buffer, window and descriptor sequencing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      level        <= '0;
      window[0]    <= '0;
      window[1]    <= '0;
      window[2]    <= '0;
      window_words <= '0;
      offset       <= '0;
      body         <= 1'b0;
      decoding     <= 1'b0;
      desc_step    <= 1'b0;
      desc_take    <= 1'b0;
      desc_size    <= '0;
      remaining    <= '0;
      remaining_eight <= 1'b0;
      sop_pending  <= 1'b0;
      proto        <= '0;
      push_label   <= 1'b0;
      nh           <= '0;
    end else if (cancel) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      level        <= '0;
      window_words <= '0;
      offset       <= '0;
      body         <= 1'b0;
      decoding     <= 1'b0;
      desc_take    <= 1'b0;
      remaining    <= '0;
      remaining_eight <= 1'b0;
    end else begin
      desc_take <= 1'b0;

      if (push) write_ptr <= write_ptr + 4'd1;
      if (pop)  read_ptr  <= read_ptr + 4'd1;
      level <= level + 5'(push) - 5'(pop);

      // a popped word lands behind the words kept
      for (int k = 0; k < 3; k++)
        if (retire)
          window[k] <= (k < 2) ? ((pop && 2'(k + 1) == window_words) ? pop_word : window[(k + 1) % 3])
                               : window[k];
        else if (pop && 2'(k) == window_words)
          window[k] <= pop_word;
      window_words <= window_words - 2'(retire) + 2'(pop);
      offset       <= offset_next;
      if (out_take) begin
        remaining   <= remaining - 11'(out_bytes);
        sop_pending <= 1'b0;
        remaining_eight <= remaining[10:4] != '0;
      end

      // a check applied in the cycle of a start wins over it
      if (start_desc) begin
        decoding    <= 1'b1;
        desc_step   <= 1'b0;
        body        <= 1'b0;
      end

      // descriptor
      if (desc_apply) begin
        desc_take <= desc_take_in;
        desc_size <= desc_size_in;
        if (desc_load_proto)  proto  <= desc_proto_in;
        if (desc_load_nh) begin
          nh         <= desc_nh_in;
          push_label <= desc_push_in;
        end
        if (desc_extend_in) desc_step <= 1'b1;
        if (desc_done_in)   decoding  <= 1'b0;
      end

      // engine commands
      if (set_offset) offset <= offset_value;
      if (start_body) begin
        body        <= 1'b1;
        remaining   <= length;
        sop_pending <= 1'b1;
        remaining_eight <= length[10:3] != '0;
      end
      if (stop) begin
        body     <= 1'b0;
        decoding <= 1'b0;
      end
      if (clear) begin
        window_words <= '0;
        offset       <= '0;
        body         <= 1'b0;
        decoding     <= 1'b0;
        remaining    <= '0;
        remaining_eight <= 1'b0;
        read_ptr     <= write_ptr + 4'(push);
        level        <= '0;
      end
    end

  // --------------------------------------------------------------------------
  // Descriptor flags and nonzero count
  // --------------------------------------------------------------------------
  // Formed ahead of their registers, because the engine samples the next
  // values for the port that it acts for in the following cycle.
  logic remaining_some_next;

  always_comb begin
    desc_done_next      = desc_done;
    desc_bad_next       = desc_bad;
    desc_extend_next    = desc_extend;
    length_next         = length;
    remaining_some_next = remaining_some;

    if (out_take) remaining_some_next = remaining[10:4] != '0 || (remaining[3] && remaining[2:0] != '0);

    // a check applied in the cycle of a start wins over it
    if (start_desc) begin
      desc_done_next   = 1'b0;
      desc_bad_next    = 1'b0;
      desc_extend_next = 1'b0;
    end
    if (extend_ack) desc_extend_next = 1'b0;
    if (desc_apply) begin
      if (desc_load_length) length_next = desc_length_in;
      if (desc_extend_in)   desc_extend_next = 1'b1;
      if (desc_done_in) begin
        desc_done_next = 1'b1;
        desc_bad_next  = desc_bad_in;
      end
    end

    if (start_body) remaining_some_next = length != '0;
    if (clear)      remaining_some_next = 1'b0;

    if (cancel) begin
      desc_done_next      = 1'b0;
      desc_bad_next       = desc_bad;
      desc_extend_next    = 1'b0;
      length_next         = length;
      remaining_some_next = 1'b0;
    end
  end

  assign finished_next = !remaining_some_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_done      <= 1'b0;
      desc_bad       <= 1'b0;
      desc_extend    <= 1'b0;
      length         <= '0;
      remaining_some <= 1'b0;
    end else begin
      desc_done      <= desc_done_next;
      desc_bad       <= desc_bad_next;
      desc_extend    <= desc_extend_next;
      length         <= length_next;
      remaining_some <= remaining_some_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (remaining_some != (remaining != '0) || remaining_eight != (remaining >= 11'd8))
      $error("qm_unpack: remaining flags out of step with the count");
`endif

endmodule
