// ============================================================================
// lookup_leaf.sv — leaf words with per-entry check groups and compares
// ============================================================================

module lookup_leaf #(
  parameter int DEPTH   = 2048,
  parameter int KEY_W   = 32,
  parameter int GROUP   = 2,
  parameter int ROWS    = 1,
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
  input  logic [WIDTH-1:0]  host_data,
  output logic              host_done,
  output logic [WIDTH-1:0]  host_read_data,
  output logic              host_corrected,
  output logic              host_uncorrectable,

  input  logic              scrub_tick,
  input  logic              counter_clear,
  output logic [31:0]       counters
);

  localparam int PER_ROW      = 8 / ROWS;
  localparam int GROUPS       = PER_ROW / GROUP;
  localparam int GROUP_W      = GROUP * ENTRY_W;
  localparam int GROUP_CODE_W = GROUP_W + router_pkg::secded_checks(GROUP_W);
  localparam int ROW_W        = PER_ROW * ENTRY_W;
  localparam int CODE_W       = GROUPS * GROUP_CODE_W;
  localparam int ROW_BITS     = (ROWS > 1) ? 1 : 0;
  localparam int RA_W         = ADDR_W + ROW_BITS;
  localparam bit SPLIT        = KEY_W > 64;
  localparam int HALF         = KEY_W / 2;
  localparam int READ_DELAY   = 5;

  typedef enum logic [2:0] {IDLE, READ, WAIT, WRITE, STAGE, HOLD} maint_state_t;

  maint_state_t          state;
  logic                  op_host;
  logic                  host_pending;
  logic                  host_is_write;
  logic                  scrub_pending;
  logic [ADDR_W-1:0]     maint_word;
  logic                  maint_row;
  logic [RA_W-1:0]       maint_address;
  logic [RA_W-1:0]       scrub_address;
  logic [READ_DELAY-1:0] issued;
  logic                  port_free;
  logic                  read_go;
  logic                  write_go;
  logic                  maint_read;
  logic                  maint_write;
  logic                  pair_write;
  logic                  last_row;
  logic                  captured;
  logic                  row_corrected;
  logic                  row_uncorrectable;

  logic [RA_W-1:0]       port_address;
  logic [RA_W-1:0]       lookup_row;
  logic [CODE_W-1:0]     read_code;
  logic                  write_enable;
  logic [RA_W-1:0]       write_address;
  logic [CODE_W-1:0]     write_code;
  logic [CODE_W-1:0]     pair_code;
  logic [CODE_W-1:0]     encoded;
  logic [ROW_W-1:0]      encode_source;

  logic [ROW_W-1:0]      decoded;
  logic [GROUPS-1:0]     group_corrected;
  logic [GROUPS-1:0]     group_uncorrectable;
  logic [GROUPS-1:0][GROUP_CODE_W-GROUP_W-1:0] group_checks;

  // ---------------------------------------------------------------------------
  // Row addresses
  // ---------------------------------------------------------------------------
  // A word of two rows is read in two consecutive cycles, row 0 first, so a
  // lookup holds the port for the cycle after lookup_next as well. A host
  // write changes both rows in one cycle, row 1 through the read port, so
  // that no lookup sees half a word.
  logic [6:0] reading;

  always_ff @(posedge clk) begin
    if (rst) reading <= '0;
    else     reading <= {reading[5:0], lookup_next};
  end

  if (ROWS > 1) begin : g_two_rows
    assign maint_address = {maint_word, maint_row};
    assign lookup_row    = {lookup_address, reading[1]};
    assign port_free     = !lookup_next && !reading[0];
    assign last_row      = maint_row;
  end else begin : g_one_row
    assign maint_address = maint_word;
    assign lookup_row    = lookup_address;
    assign port_free     = !lookup_next;
    assign last_row      = 1'b1;

    logic unused;
    assign unused = maint_row;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Maintenance claims the port in a cycle that lookup_next has shown free.
  // The address is registered once more at the RAM so that its fan-out to
  // every block column starts from a flip-flop, and a write reaches the
  // block a cycle later still, when the read port holds no lookup address.
  assign read_go  = (state == READ)  && port_free;
  assign write_go = (state == WRITE) && port_free && !(op_host && maint_row);

  always_ff @(posedge clk) begin
    maint_read    <= read_go && !rst;
    maint_write   <= write_go && !rst;
    write_enable  <= maint_write && !rst;
    pair_write    <= maint_write && op_host && ROWS > 1 && !rst;
    write_address <= maint_address;
    if (maint_read)       port_address <= maint_address;
    else if (maint_write) port_address <= maint_address | RA_W'(ROWS > 1);
    else                  port_address <= lookup_row;
  end

  lookup_bram #(.DEPTH(DEPTH * ROWS), .WIDTH(CODE_W)) u_ram (
    .clk             (clk),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_code),
    .read_address    (port_address),
    .read_data       (read_code),
    .read_port_write (pair_write),
    .read_port_data  (pair_code)
  );

  // ---------------------------------------------------------------------------
  // Check groups
  // ---------------------------------------------------------------------------
  // The syndrome is registered with the raw group, because the block output
  // of the far end of a row leaves no time for the whole decode in one cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    secded_enc #(.K(GROUP_W)) u_enc (
      .data (encode_source[GROUP_W*g +: GROUP_W]),
      .code (encoded[GROUP_CODE_W*g +: GROUP_CODE_W])
    );

    lookup_check #(.K(GROUP_W), .SYNDROME_REG(1), .DATA_REG(1)) u_dec (
      .clk           (clk),
      .code          (read_code[GROUP_CODE_W*g +: GROUP_CODE_W]),
      .data          (decoded[GROUP_W*g +: GROUP_W]),
      .checks        (group_checks[g]),
      .corrected     (group_corrected[g]),
      .uncorrectable (group_uncorrectable[g])
    );
  end

  // a scrub write-back encodes the corrected row again
  logic unused_checks;
  assign unused_checks = ^group_checks;

  // ---------------------------------------------------------------------------
  // Entry compares
  // ---------------------------------------------------------------------------
  // The key is held from the cycle before the first row is decoded, and
  // row r is decoded in cycle 6 + r after lookup_next.
  logic [KEY_W-1:0] key_hold;

  always_ff @(posedge clk) begin
    if (reading[4]) key_hold <= lookup_key;
  end

  if (SPLIT) begin : g_split
    // 128-bit keys are compared in two halves, and the halves are combined
    // at the output, after the last row.
    logic [7:0]  upper_greater;
    logic [7:0]  upper_equal;
    logic [7:0]  lower_ge;
    logic [ROWS-1:0] row_error;

    always_ff @(posedge clk) begin
      for (int r = 0; r < ROWS; r++) begin
        if (reading[5 + r]) begin
          for (int i = 0; i < PER_ROW; i++) begin
            upper_greater[PER_ROW*r + i] <= key_hold[KEY_W-1:HALF] > decoded[ENTRY_W*i + HALF +: HALF];
            upper_equal[PER_ROW*r + i]   <= key_hold[KEY_W-1:HALF] == decoded[ENTRY_W*i + HALF +: HALF];
            lower_ge[PER_ROW*r + i]      <= key_hold[HALF-1:0] >= decoded[ENTRY_W*i +: HALF];
            lookup_result[PER_ROW*r + i] <= decoded[ENTRY_W*i + KEY_W +: 13];
          end
          row_error[r] <= |group_uncorrectable;
        end
      end
    end

    assign lookup_ge    = upper_greater | (upper_equal & lower_ge);
    assign lookup_error = |row_error;

  end else begin : g_single
    logic [ROWS-1:0] row_error;

    always_ff @(posedge clk) begin
      for (int r = 0; r < ROWS; r++) begin
        if (reading[5 + r]) begin
          for (int i = 0; i < PER_ROW; i++) begin
            lookup_ge[PER_ROW*r + i]     <= key_hold >= decoded[ENTRY_W*i +: KEY_W];
            lookup_result[PER_ROW*r + i] <= decoded[ENTRY_W*i + KEY_W +: 13];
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
  assign captured          = (state == WAIT) && issued[READ_DELAY-1];
  assign row_uncorrectable = |group_uncorrectable;
  assign row_corrected     = |group_corrected && !row_uncorrectable;

  // The data part of write_code loads first, from the window for a host
  // write or from the decoded row after a read. The encoders then work from
  // that register alone, and the check bits load a cycle later, before the
  // write reaches the block.
  logic             encode_load;
  logic [ROW_W-1:0] host_row;

  always_ff @(posedge clk) encode_load <= ((state == WRITE && op_host) || captured) && !rst;

  if (ROWS > 1) begin : g_pair
    always_ff @(posedge clk) begin
      if (state == HOLD) pair_code <= write_code;
    end
  end else begin : g_no_pair
    assign pair_code = '0;
  end

  assign host_row = host_data[ROW_W * 32'(maint_row && ROWS > 1) +: ROW_W];

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    localparam int BASE = GROUP_CODE_W * g;

    assign encode_source[GROUP_W*g +: GROUP_W] = write_code[BASE +: GROUP_W];

    // the encoder passes the data through, and only its check bits are used
    logic unused;
    assign unused = ^encoded[BASE +: GROUP_W];

    always_ff @(posedge clk) begin
      if (state == WRITE && op_host)
        write_code[BASE +: GROUP_W] <= host_row[GROUP_W*g +: GROUP_W];
      else if (captured)
        write_code[BASE +: GROUP_W] <= decoded[GROUP_W*g +: GROUP_W];
      if (encode_load)
        write_code[BASE + GROUP_W +: GROUP_CODE_W - GROUP_W] <= encoded[BASE + GROUP_W +: GROUP_CODE_W - GROUP_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) issued <= '0;
    else     issued <= {issued[READ_DELAY-2:0], maint_read};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      op_host       <= 1'b0;
      host_pending  <= 1'b0;
      host_is_write <= 1'b0;
      scrub_pending <= 1'b0;
      scrub_address <= '0;
      maint_row     <= 1'b0;
    end else begin
      if (host_start) begin
        host_pending  <= 1'b1;
        host_is_write <= host_write;
      end
      if (scrub_tick) scrub_pending <= 1'b1;

      case (state)
        IDLE: begin
          if (host_pending) begin
            host_pending <= 1'b0;
            op_host      <= 1'b1;
            maint_word   <= host_index;
            maint_row    <= host_is_write && ROWS > 1;
            state        <= host_is_write ? WRITE : READ;
          end else if (scrub_pending) begin
            scrub_pending <= 1'b0;
            op_host       <= 1'b0;
            maint_word    <= scrub_address[RA_W-1 -: ADDR_W];
            maint_row     <= (ROWS > 1) && scrub_address[0];
            state         <= READ;
          end
        end

        READ: if (read_go) state <= WAIT;

        WAIT: if (captured) begin
          if (op_host) begin
            maint_row <= 1'b1;
            state     <= last_row ? IDLE : READ;
          end else if (row_corrected) begin
            state <= WRITE;
          end else begin
            scrub_address <= (scrub_address == RA_W'(DEPTH * ROWS - 1)) ? '0 : scrub_address + 1'b1;
            state         <= IDLE;
          end
        end

        // row 1 of a host write is encoded first and set aside
        WRITE: begin
          if (op_host && maint_row) begin
            state <= STAGE;
          end else if (write_go) begin
            if (!op_host) scrub_address <= (scrub_address == RA_W'(DEPTH * ROWS - 1)) ? '0 : scrub_address + 1'b1;
            state <= IDLE;
          end
        end

        STAGE: state <= HOLD;

        HOLD: begin
          maint_row <= 1'b0;
          state     <= WRITE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // A host read leaves its last row in write_code and any earlier row in
  // row_hold, which keep them until the next maintenance operation. A host
  // write finishes when its final write reaches the block.
  always_ff @(posedge clk) begin
    host_done <= ((captured && op_host && last_row) || (maint_write && op_host && !maint_row)) && !rst;
    if (captured && op_host) begin
      host_corrected     <= (maint_row && host_corrected) || row_corrected;
      host_uncorrectable <= (maint_row && host_uncorrectable) || row_uncorrectable;
    end
  end

  logic [ROW_W-1:0] row_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    assign row_data[GROUP_W*g +: GROUP_W] = write_code[GROUP_CODE_W*g +: GROUP_W];
  end

  if (ROWS > 1) begin : g_hold
    logic [ROW_W-1:0] row_hold;

    always_ff @(posedge clk) begin
      if (captured && op_host && !maint_row) row_hold <= decoded;
    end

    assign host_read_data = {row_data, row_hold};
  end else begin : g_direct
    assign host_read_data = row_data;
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  logic        count_corrected;
  logic        count_uncorrectable;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  assign count_corrected     = captured && !op_host && row_corrected;
  assign count_uncorrectable = captured && !op_host && row_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else if (counter_clear) begin
      corrected_count     <= 16'(count_corrected);
      uncorrectable_count <= 16'(count_uncorrectable);
    end else begin
      if (count_corrected && corrected_count != '1)         corrected_count     <= corrected_count + 1'b1;
      if (count_uncorrectable && uncorrectable_count != '1) uncorrectable_count <= uncorrectable_count + 1'b1;
    end
  end

  assign counters = {uncorrectable_count, corrected_count};

endmodule
