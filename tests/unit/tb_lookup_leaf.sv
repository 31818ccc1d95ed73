// ============================================================================
// tb_lookup_leaf.sv — leaf store host access, scrub and compares
// ============================================================================

`timescale 1ns / 1ps

module leaf_check #(
  parameter int DEPTH = 512,
  parameter int KEY_W = 128,
  parameter int GROUP = 1
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int ADDR_W       = $clog2(DEPTH);
  localparam int ENTRY_W      = KEY_W + 13;
  localparam int WIDTH        = 8 * ENTRY_W;
  localparam int WORDS        = (WIDTH + 31) / 32;
  localparam int GROUPS       = 4 / GROUP;
  localparam int GROUP_W      = GROUP * ENTRY_W;
  localparam int GROUP_CODE_W = GROUP_W + router_pkg::secded_checks(GROUP_W);
  localparam int CODE_W       = GROUPS * GROUP_CODE_W;
  localparam int ROWS         = 2 * DEPTH;
  localparam int SLOTS        = 6;

  typedef logic [32*WORDS-1:0] word_t;
  typedef logic [CODE_W-1:0]   code_t;

  logic              rst;
  logic              lookup_next;
  logic [ADDR_W-1:0] lookup_address;
  logic [KEY_W-1:0]  lookup_key;
  logic [7:0]        lookup_ge;
  logic [12:0]       lookup_result [8];
  logic              lookup_error;
  logic              host_start;
  logic              host_write;
  logic [ADDR_W-1:0] host_index;
  logic              host_done;
  logic              host_corrected;
  logic              host_uncorrectable;
  logic              stream_valid;
  logic [5:0]        stream_index;
  logic [31:0]       stream_data;
  logic [31:0]       stream_return;
  logic              scrub_tick;
  logic              counter_clear;
  logic [31:0]       counters;

  lookup_leaf #(.DEPTH(DEPTH), .KEY_W(KEY_W), .GROUP(GROUP)) u_leaf (.*);

  // ---------------------------------------------------------------------------
  // Reference words
  // ---------------------------------------------------------------------------
  // Lookups go to a few slots, and a slot being rewritten may return either
  // its old or its new word, never a mix.
  logic [ADDR_W-1:0] slot_index [SLOTS];
  word_t             slot_word  [SLOTS];
  word_t             slot_old   [SLOTS];
  logic              slot_double [SLOTS];
  int                lookups_checked;

  function automatic word_t random_word();
    word_t value;
    for (int k = 0; k < WORDS; k++) value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic word_t stored(input word_t value);
    return value & word_t'({WIDTH{1'b1}});
  endfunction

  function automatic logic lookup_matches(input word_t value, input logic [KEY_W-1:0] key);
    logic match;
    match = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (lookup_ge[e] != (key >= value[ENTRY_W*e +: KEY_W])) match = 1'b0;
      if (lookup_result[e] != value[ENTRY_W*e + KEY_W +: 13]) match = 1'b0;
    end
    return match;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR: leaf %0d-bit: %s", KEY_W, text);
  endtask

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------
  task automatic wait_done(input string what);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!host_done && cycles < 2000);
    if (!host_done) fail($sformatf("no done for %s", what));
  endtask

  task automatic write_word(input int slot, input word_t value);
    @(negedge clk);
    host_start = 1'b1;
    host_write = 1'b1;
    host_index = slot_index[slot];
    @(negedge clk);
    host_start = 1'b0;
    wait_done("write buffer");
    slot_old[slot] = slot_word[slot];
    for (int j = 0; j < WORDS; j++) begin
      stream_valid = 1'b1;
      stream_index = 6'(j);
      stream_data  = value[32*j +: 32];
      @(negedge clk);
    end
    stream_valid = 1'b0;
    slot_word[slot] = stored(value);
    wait_done("write");

    // a lookup issued before the write may still return the old word
    repeat (16) @(negedge clk);
    slot_old[slot] = slot_word[slot];
  endtask

  task automatic read_word(input int slot, output word_t value, output logic corrected,
                           output logic uncorrectable);
    @(negedge clk);
    host_start = 1'b1;
    host_write = 1'b0;
    host_index = slot_index[slot];
    @(negedge clk);
    host_start = 1'b0;
    wait_done("read");
    corrected     = host_corrected;
    uncorrectable = host_uncorrectable;
    for (int k = 0; k < WORDS + 2; k++) begin
      if (k >= 2) value[32*(k-2) +: 32] = stream_return;
      stream_valid = k < WORDS;
      stream_index = 6'(k);
      stream_data  = $urandom;
      @(negedge clk);
    end
    stream_valid = 1'b0;
  endtask

  task automatic check_read(input int slot, input logic expect_corrected, input logic expect_uncorrectable);
    word_t value;
    logic  corrected;
    logic  uncorrectable;
    read_word(slot, value, corrected, uncorrectable);
    if (corrected != expect_corrected || uncorrectable != expect_uncorrectable)
      fail($sformatf("read of index %0d flagged corrected %0b uncorrectable %0b", slot_index[slot],
                     corrected, uncorrectable));
    if (!expect_uncorrectable && value != slot_word[slot])
      for (int k = 0; k < WORDS; k++)
        if (value[32*k +: 32] != slot_word[slot][32*k +: 32])
          fail($sformatf("read of index %0d word %0d is %08h, written %08h", slot_index[slot], k,
                         value[32*k +: 32], slot_word[slot][32*k +: 32]));
  endtask

  // ---------------------------------------------------------------------------
  // Lookups
  // ---------------------------------------------------------------------------
  // One lookup every 12 to 15 cycles, with the address and key held, and its
  // compares and results read 11 cycles after lookup_next.
  logic lookups_run;
  logic lookups_hold;

  task automatic lookup_once();
    int                slot;
    int                entry;
    logic [KEY_W-1:0]  key;
    logic              ok;
    slot  = $urandom_range(SLOTS - 1);
    entry = $urandom_range(7);
    for (int k = 0; k < KEY_W; k += 32) key[k +: 32] = $urandom;
    case ($urandom_range(3))
      0: key = slot_word[slot][ENTRY_W*entry +: KEY_W];
      1: key = slot_word[slot][ENTRY_W*entry +: KEY_W] - 1'b1;
      2: key = slot_word[slot][ENTRY_W*entry +: KEY_W] + 1'b1;
      default: ;
    endcase
    @(negedge clk);
    lookup_next    = 1'b1;
    lookup_address = slot_index[slot];
    lookup_key     = key;
    @(negedge clk);
    lookup_next = 1'b0;
    repeat (10) @(negedge clk);
    if (slot_double[slot]) begin
      if (!lookup_error) fail($sformatf("lookup of index %0d with a double error shows no error", slot_index[slot]));
    end else begin
      ok = lookup_matches(slot_word[slot], key) || lookup_matches(slot_old[slot], key);
      if (lookup_error) fail($sformatf("lookup of index %0d shows an error", slot_index[slot]));
      if (!ok) fail($sformatf("lookup of index %0d key %h: ge %08b", slot_index[slot], key, lookup_ge));
    end
    lookups_checked++;
    repeat ($urandom_range(3)) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  code_t clean [SLOTS][2];
  code_t double_row;
  int    flip_bit;
  int    group_base;

  initial begin
    done            = 1'b0;
    errors          = 0;
    lookups_checked = 0;
    lookups_run     = 1'b0;
    lookups_hold    = 1'b0;
    rst             = 1'b1;
    lookup_next     = 1'b0;
    lookup_address  = '0;
    lookup_key      = '0;
    host_start      = 1'b0;
    host_write      = 1'b0;
    host_index      = '0;
    stream_valid    = 1'b0;
    stream_index    = '0;
    stream_data     = '0;
    scrub_tick      = 1'b0;
    counter_clear   = 1'b0;

    // an all-zero row is a valid code word
    for (int r = 0; r < ROWS; r++) u_leaf.u_ram.memory[r] = '0;
    slot_index[0] = '0;
    slot_index[1] = ADDR_W'(1);
    slot_index[2] = ADDR_W'(DEPTH - 1);
    for (int s = 3; s < SLOTS; s++) slot_index[s] = ADDR_W'(2 + s * (DEPTH / 8));
    for (int s = 0; s < SLOTS; s++) begin
      slot_word[s]   = '0;
      slot_old[s]    = '0;
      slot_double[s] = 1'b0;
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (8) @(negedge clk);
    lookups_run = 1'b1;

    // writes and reads under lookups, every slot twice
    for (int pass = 0; pass < 2; pass++)
      for (int s = 0; s < SLOTS; s++) begin
        write_word(s, random_word());
        check_read(s, 1'b0, 1'b0);
      end
    for (int s = 0; s < SLOTS; s++) check_read(s, 1'b0, 1'b0);
    for (int s = 0; s < SLOTS; s++)
      for (int r = 0; r < 2; r++) clean[s][r] = u_leaf.u_ram.memory[2 * slot_index[s] + r];

    // single data error in row 0 of slot 3, single check error in row 1 of
    // slot 4, double error in row 0 of slot 5, with no lookup in flight
    lookups_hold = 1'b1;
    repeat (20) @(negedge clk);
    flip_bit = $urandom_range(GROUP_W - 1);
    u_leaf.u_ram.memory[2 * slot_index[3]][flip_bit] ^= 1'b1;
    group_base = GROUP_CODE_W * $urandom_range(GROUPS - 1);
    u_leaf.u_ram.memory[2 * slot_index[4] + 1][group_base + GROUP_W + 1] ^= 1'b1;
    group_base = GROUP_CODE_W * $urandom_range(GROUPS - 1);
    u_leaf.u_ram.memory[2 * slot_index[5]][group_base + 3] ^= 1'b1;
    u_leaf.u_ram.memory[2 * slot_index[5]][group_base + GROUP_W - 2] ^= 1'b1;
    double_row     = u_leaf.u_ram.memory[2 * slot_index[5]];
    slot_double[5] = 1'b1;
    lookups_hold   = 1'b0;
    repeat (40) @(negedge clk);

    check_read(3, 1'b1, 1'b0);
    check_read(4, 1'b1, 1'b0);
    check_read(5, 1'b0, 1'b1);

    // one scrub pass, a tick per row
    for (int r = 0; r < ROWS; r++) begin
      scrub_tick = 1'b1;
      @(negedge clk);
      scrub_tick = 1'b0;
      repeat (23) @(negedge clk);
    end
    repeat (40) @(negedge clk);

    if (counters != {16'd1, 16'd2})
      fail($sformatf("scrub counters %08h after one pass, expected 00010002", counters));
    // corrected rows hold their written code again, and no other row moved
    for (int s = 0; s < SLOTS; s++)
      for (int r = 0; r < 2; r++)
        if (u_leaf.u_ram.memory[2 * slot_index[s] + r] != ((s == 5 && r == 0) ? double_row : clean[s][r]))
          fail($sformatf("row %0d of index %0d differs from its code after the scrub", r, slot_index[s]));
    check_read(3, 1'b0, 1'b0);
    check_read(4, 1'b0, 1'b0);
    check_read(5, 1'b0, 1'b1);

    // rewriting the double-error word clears it
    lookups_hold = 1'b1;
    repeat (20) @(negedge clk);
    write_word(5, random_word());
    slot_double[5] = 1'b0;
    lookups_hold   = 1'b0;
    check_read(5, 1'b0, 1'b0);

    lookups_run = 1'b0;
    repeat (20) @(negedge clk);
    if (lookups_checked < 100) fail($sformatf("only %0d lookups checked", lookups_checked));
    $display("leaf %0d-bit: %0d lookups checked, counters %08h", KEY_W, lookups_checked, counters);
    done = 1'b1;
  end

  initial begin
    wait (lookups_run);
    while (lookups_run) begin
      if (lookups_hold) @(negedge clk);
      else              lookup_once();
    end
  end

endmodule

module tb_lookup_leaf;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic v4_done;
  logic v6_done;
  int   v4_errors;
  int   v6_errors;

  leaf_check #(.DEPTH(2048), .KEY_W(32),  .GROUP(2)) u_v4 (.clk (clk), .done (v4_done), .errors (v4_errors));
  leaf_check #(.DEPTH(512),  .KEY_W(128), .GROUP(1)) u_v6 (.clk (clk), .done (v6_done), .errors (v6_errors));

  initial begin
    fork
      wait (v4_done && v6_done);
      #20ms;
    join_any
    if (!(v4_done && v6_done)) $display("ERROR: timeout");
    else if (v4_errors + v6_errors == 0) $display("TEST PASSED");
    else $display("ERROR: %0d errors", v4_errors + v6_errors);
    $finish;
  end

endmodule
