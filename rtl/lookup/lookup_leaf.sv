// ============================================================================
// lookup_leaf.sv — leaf words with per-entry check groups and compares
// ============================================================================

module lookup_leaf #(
  parameter int DEPTH   = 2048,
  parameter int KEY_W   = 32,
  parameter int GROUP   = 2,
  parameter int ADDR_W  = $clog2(DEPTH),
  parameter int ENTRY_W = KEY_W + 13,
  parameter int WIDTH   = 8 * ENTRY_W
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              lookup_next,
  input  logic [ADDR_W-1:0] lookup_address,
  input  logic [KEY_W-1:0]  lookup_key,
  output logic [7:0]        lookup_ge,
  output logic [12:0]       lookup_result [8],
  output logic              lookup_error,

  input  logic              host_start,
  input  logic              host_write,
  input  logic [ADDR_W-1:0] host_index,
  output logic              host_done,
  output logic              host_corrected,
  output logic              host_uncorrectable,

  input  logic              stream_valid,
  input  logic [5:0]        stream_index,
  input  logic [31:0]       stream_data,
  output logic [31:0]       stream_return,

  input  logic              scrub_tick,
  input  logic              counter_clear,
  output logic [31:0]       counters
);

  localparam int GROUPS       = 4 / GROUP;
  localparam int GROUP_W      = GROUP * ENTRY_W;
  localparam int CHECK_W      = router_pkg::secded_checks(GROUP_W);
  localparam int GROUP_CODE_W = GROUP_W + CHECK_W;
  localparam int ROW_W        = 4 * ENTRY_W;
  localparam int CODE_W       = GROUPS * GROUP_CODE_W;
  localparam int RA_W         = ADDR_W + 1;
  localparam bit SPLIT        = KEY_W > 64;
  localparam int HALF         = KEY_W / 2;
  localparam int READ_DELAY   = 6;
  localparam int WORDS        = (WIDTH + 31) / 32;
  localparam int SEAM         = ROW_W / 32;
  localparam int TAIL         = ROW_W % 32;
  localparam int HALF_WORDS   = SEAM + 1;
  localparam int HALF_W       = 32 * HALF_WORDS;
  localparam int LAST_BITS    = WIDTH - 32 * (WORDS - 1);

  // both rows must fit the buffer's halves, with row 1 starting in word SEAM
  if (TAIL <= 16 || 2 * HALF_WORDS != WORDS) begin : g_layout_check
    $error("lookup_leaf: a row of %0d bits leaves no whole-word half for each row", ROW_W);
  end

  logic                  op_host;
  logic [RA_W-1:0]       maint_address;
  logic                  port_free;
  logic                  maint_read;
  logic                  maint_write;
  logic                  pair_write;
  logic                  captured;
  logic                  turning;
  logic                  encode_row_high;
  logic                  encode_row_low;
  logic                  row_corrected;
  logic                  row_uncorrectable;

  logic [RA_W-1:0]       port_address;
  logic [RA_W-1:0]       lookup_row;
  logic [CODE_W-1:0]     read_code;
  logic [CODE_W-1:0]     row_code;
  logic                  write_enable;
  logic [RA_W-1:0]       write_address;
  logic [CODE_W-1:0]     write_code;
  logic [CODE_W-1:0]     pair_code;

  logic                  stream_take;
  logic                  stream_last;
  logic                  stream_early;
  logic                  stream_seam;
  logic                  stream_final;
  logic [31:0]           stream_word;
  logic [31-TAIL:0]      stream_carry;
  logic [31:0]           word_in;
  logic [31:0]           word_out;
  logic [2*HALF_W-1:0]   buffer;
  logic [ROW_W-1:0]      encode_source;
  logic                  encode_high_late;
  logic                  encode_low_late;
  logic [GROUPS-1:0][CHECK_W-1:0] encoded_checks;
  logic [GROUPS-1:0][CHECK_W-1:0] low_checks;
  logic [GROUPS-1:0][CHECK_W-1:0] high_checks;

  logic [ROW_W-1:0]      decoded;
  logic [GROUPS-1:0]     group_corrected;
  logic [GROUPS-1:0]     group_uncorrectable;
  logic [GROUPS-1:0][CHECK_W-1:0] group_checks;

  // ---------------------------------------------------------------------------
  // Window stream
  // ---------------------------------------------------------------------------
  // The stream is registered here, beside the blocks, so that no window
  // flip-flop drives the leaf's logic directly.
  always_ff @(posedge clk) begin
    stream_take  <= stream_valid && stream_index < 6'(WORDS) && !rst;
    stream_last  <= stream_valid && stream_index == 6'(WORDS - 1) && !rst;
    stream_early <= stream_index < 6'(SEAM);
    stream_seam  <= stream_index == 6'(SEAM);
    stream_final <= stream_index == 6'(WORDS - 1);
    stream_word  <= stream_data;
  end

  // ---------------------------------------------------------------------------
  // Row addresses
  // ---------------------------------------------------------------------------
  // A word of two rows is read in two consecutive cycles, row 0 first, so a
  // lookup holds the port for the cycle after lookup_next as well. A host
  // write changes both rows in one cycle, row 1 through the read port, so
  // that no lookup sees half a word.
  logic [8:0] reading;

  always_ff @(posedge clk) begin
    if (rst) reading <= '0;
    else     reading <= {reading[7:0], lookup_next};
  end

  assign lookup_row    = {lookup_address, reading[1]};
  assign port_free     = !lookup_next && !reading[0];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // The address is registered once more at the RAM so that its fan-out to
  // every block column starts from a flip-flop, and a write reaches the
  // block a cycle later still, when the read port holds no lookup address.
  always_ff @(posedge clk) begin
    write_enable  <= maint_write && !rst;
    pair_write    <= maint_write && op_host && !rst;
    write_address <= maint_address;
    if (maint_read)       port_address <= maint_address;
    else if (maint_write) port_address <= maint_address | RA_W'(1);
    else                  port_address <= lookup_row;
  end

  // A host write leaves row 0 in the upper half of the word buffer and row
  // 1 in the lower half. Row 0 is written through port B with its check bits
  // in low_checks and row 1 through port A with high_checks. A scrub writes
  // its corrected row through port B from the same place.
  for (genvar g = 0; g < GROUPS; g++) begin : g_code
    assign write_code[GROUP_CODE_W*g +: GROUP_CODE_W] = {low_checks[g], buffer[HALF_W + GROUP_W*g +: GROUP_W]};
    assign pair_code[GROUP_CODE_W*g +: GROUP_CODE_W]  = {high_checks[g], buffer[GROUP_W*g +: GROUP_W]};
  end

  lookup_bram #(.DEPTH(DEPTH * 2), .WIDTH(CODE_W)) u_ram (
    .clk             (clk),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_code),
    .read_address    (port_address),
    .read_data       (read_code),
    .read_port_write (pair_write),
    .read_port_data  (pair_code)
  );

  // The row is registered again beside the blocks, so that each block's
  // outputs reach flip-flops of their own column before a check group
  // gathers bits from several columns.
  always_ff @(posedge clk) row_code <= read_code;

  // ---------------------------------------------------------------------------
  // Check groups
  // ---------------------------------------------------------------------------
  // The syndrome is registered with the raw group, because the block output
  // of the far end of a row leaves no time for the whole decode in one cycle.
  // The decoders also return the corrected check bits for a scrub write-back,
  // so the encoders serve host writes only.

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_CODE_W-1:0] encoded;

    secded_enc #(.K(GROUP_W)) u_enc (
      .data (encode_source[GROUP_W*g +: GROUP_W]),
      .code (encoded)
    );

    assign encoded_checks[g] = encoded[GROUP_CODE_W-1:GROUP_W];

    // the encoder passes the data through
    logic unused;
    assign unused = ^encoded[GROUP_W-1:0];

    lookup_check #(.K(GROUP_W), .SYNDROME_REG(1), .DATA_REG(1)) u_dec (
      .clk           (clk),
      .code          (row_code[GROUP_CODE_W*g +: GROUP_CODE_W]),
      .data          (decoded[GROUP_W*g +: GROUP_W]),
      .fast_data     (),
      .checks        (group_checks[g]),
      .corrected     (group_corrected[g]),
      .uncorrectable (group_uncorrectable[g])
    );
  end

  // ---------------------------------------------------------------------------
  // Entry compares
  // ---------------------------------------------------------------------------
  // The key is held from the cycle before the first row is decoded, and
  // row r is decoded in cycle 7 + r after lookup_next.
  logic [KEY_W-1:0] key_hold;

  always_ff @(posedge clk) begin
    if (reading[5]) key_hold <= lookup_key;
  end

  if (SPLIT) begin : g_split
    // 128-bit keys are compared in two 64-bit halves, which are registered
    // and combined in the next cycle, so the compares of this leaf end one
    // cycle later than those of a 32-bit key.
    logic [3:0] high_greater;
    logic [3:0] high_equal;
    logic [3:0] low_at_least;
    logic [1:0] row_error;

    always_ff @(posedge clk) begin
      for (int r = 0; r < 2; r++) begin
        if (reading[6 + r]) begin
          for (int i = 0; i < 4; i++) begin
            high_greater[i] <= key_hold[KEY_W-1:HALF] > decoded[ENTRY_W*i + HALF +: HALF];
            high_equal[i]   <= key_hold[KEY_W-1:HALF] == decoded[ENTRY_W*i + HALF +: HALF];
            low_at_least[i] <= key_hold[HALF-1:0] >= decoded[ENTRY_W*i +: HALF];
            lookup_result[4*r + i] <= decoded[ENTRY_W*i + KEY_W +: 13];
          end
          row_error[r] <= |group_uncorrectable;
        end
        if (reading[7 + r])
          for (int i = 0; i < 4; i++) lookup_ge[4*r + i] <= high_greater[i] || (high_equal[i] && low_at_least[i]);
      end
    end

    assign lookup_error = |row_error;

  end else begin : g_single
    logic [1:0]  row_error;

    always_ff @(posedge clk) begin
      for (int r = 0; r < 2; r++) begin
        if (reading[6 + r]) begin
          for (int i = 0; i < 4; i++) begin
            lookup_ge[4*r + i]     <= key_hold >= decoded[ENTRY_W*i +: KEY_W];
            lookup_result[4*r + i] <= decoded[ENTRY_W*i + KEY_W +: 13];
          end
          row_error[r] <= |group_uncorrectable;
        end
      end
    end

    assign lookup_error = |row_error;
  end

  // ---------------------------------------------------------------------------
  // Host access and scrub
  // ---------------------------------------------------------------------------
  // The word buffer belongs to the host from the start of a host operation
  // to the end of its stream, and to the scrub otherwise, so a scrub never
  // meets a stream.
  assign row_uncorrectable = |group_uncorrectable;
  assign row_corrected     = |group_corrected && !row_uncorrectable;

  lookup_maint #(
    .DEPTH      (2 * DEPTH),
    .INDEX_W    (ADDR_W),
    .ROWS       (2),
    .READ_DELAY (READ_DELAY),
    .WRITE_REG  (1),
    .TURN       (HALF_WORDS)
  ) u_maint (
    .clk                (clk),
    .rst                (rst),
    .host_start         (host_start),
    .host_write         (host_write),
    .host_index         (host_index),
    .scrub_tick         (scrub_tick),
    .port_free          (port_free),
    .stream_last        (stream_last),
    .corrected          (row_corrected),
    .uncorrectable      (row_uncorrectable),
    .counter_clear      (counter_clear),
    .read_go            (),
    .maint_read         (maint_read),
    .maint_write        (maint_write),
    .maint_address      (maint_address),
    .op_host            (op_host),
    .captured           (captured),
    .writing            (),
    .filled             (),
    .turning            (turning),
    .encode_high        (encode_row_high),
    .encode_low         (encode_row_low),
    .host_done          (host_done),
    .host_corrected     (host_corrected),
    .host_uncorrectable (host_uncorrectable),
    .counters           (counters)
  );

  // Check bits of a host write, row 1 first, or of a corrected scrub row.
  // The encoders read a plain copy of the upper half of the buffer, which
  // holds row 1 when the stream ends and row 0 once the buffer has turned,
  // so the check bits are taken a cycle after each encode step. The copy
  // keeps the encoder trees off the buffer's own nets.
  always_ff @(posedge clk) begin
    encode_source    <= buffer[HALF_W +: ROW_W];
    encode_high_late <= encode_row_high;
    encode_low_late  <= encode_row_low;
  end

  always_ff @(posedge clk) begin
    if (encode_high_late)          high_checks <= encoded_checks;
    if (encode_low_late)           low_checks  <= encoded_checks;
    else if (captured && !op_host) low_checks  <= group_checks;
  end

  // ---------------------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------------------
  // The buffer keeps row 0 in words 0 to SEAM and row 1 from word HALF_WORDS
  // up, each half starting on a word, and the stream is repacked at word
  // SEAM, where the window's words hold the end of row 0 and the start of
  // row 1. The window passes a leaf word in 32-bit words, word 0 first, and
  // the buffer shifts one word down for each word, so a write leaves the
  // rows in place. A decoded row always enters the upper half, and a turn
  // by HALF_WORDS words moves it to the lower half before row 1 of a host
  // read, or swaps the halves of a host write between its two encodes. A
  // read returns word j one cycle after the window sends index j, and the
  // bits above the width read as zero.
  always_comb begin
    if (stream_early)      word_in = stream_word;
    else if (stream_seam)  word_in = {(32-TAIL)'(0), stream_word[TAIL-1:0]};
    else                   word_in = {stream_word[TAIL-1:0], stream_carry};
  end

  always_comb begin
    if (stream_early)      word_out = buffer[31:0];
    else if (stream_seam)  word_out = {buffer[32 +: 32-TAIL], buffer[TAIL-1:0]};
    else if (stream_final) word_out = 32'(buffer[32-TAIL +: LAST_BITS]);
    else                   word_out = {buffer[32 +: 32-TAIL], buffer[31:32-TAIL]};
  end

  always_ff @(posedge clk) begin
    if (stream_take) begin
      buffer       <= {word_in, buffer[2*HALF_W-1:32]};
      stream_carry <= stream_word[31:TAIL];
    end else if (turning) begin
      buffer <= {buffer[31:0], buffer[2*HALF_W-1:32]};
    end else if (captured) begin
      buffer[HALF_W +: ROW_W] <= decoded;
    end
    stream_return <= stream_take ? word_out : '0;
  end

endmodule
