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
  input  logic [WIDTH-1:0]  host_data,
  output logic              host_done,
  output logic [WIDTH-1:0]  host_read_data,
  output logic              host_corrected,
  output logic              host_uncorrectable,

  input  logic              scrub_tick,
  input  logic              counter_clear,
  output logic [31:0]       counters
);

  localparam int GROUPS       = 8 / GROUP;
  localparam int GROUP_W      = GROUP * ENTRY_W;
  localparam int GROUP_CODE_W = GROUP_W + router_pkg::secded_checks(GROUP_W);
  localparam int CODE_W       = GROUPS * GROUP_CODE_W;
  localparam bit SPLIT        = KEY_W > 64;
  localparam int HALF         = KEY_W / 2;
  localparam int READ_DELAY   = 4;

  typedef enum logic [1:0] {IDLE, READ, WAIT, WRITE} maint_state_t;

  maint_state_t          state;
  logic                  op_host;
  logic                  host_pending;
  logic                  host_is_write;
  logic                  scrub_pending;
  logic [ADDR_W-1:0]     maint_address;
  logic [ADDR_W-1:0]     scrub_address;
  logic [READ_DELAY-1:0] issued;
  logic                  read_go;
  logic                  write_go;
  logic                  maint_read;
  logic                  maint_write;
  logic                  captured;
  logic                  word_corrected;
  logic                  word_uncorrectable;

  logic [ADDR_W-1:0]     port_address;
  logic [CODE_W-1:0]     read_code;
  logic                  write_enable;
  logic [ADDR_W-1:0]     write_address;
  logic [CODE_W-1:0]     write_code;
  logic [CODE_W-1:0]     encoded;
  logic [WIDTH-1:0]      encode_source;

  logic [WIDTH-1:0]      decoded;
  logic [GROUPS-1:0]     group_corrected;
  logic [GROUPS-1:0]     group_uncorrectable;
  logic [WIDTH-1:0]      decoded_q;
  logic [GROUPS-1:0]     corrected_q;
  logic [GROUPS-1:0]     uncorrectable_q;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Maintenance claims the port in a cycle that lookup_next has shown free.
  // The address is registered once more at the RAM so that its fan-out to
  // every block column starts from a flip-flop, and a write reaches the
  // block a cycle later still, when the read port holds no lookup address.
  assign read_go  = (state == READ)  && !lookup_next;
  assign write_go = (state == WRITE) && !lookup_next;

  always_ff @(posedge clk) begin
    maint_read    <= read_go && !rst;
    maint_write   <= write_go && !rst;
    write_enable  <= maint_write && !rst;
    write_address <= maint_address;
    port_address  <= maint_read ? maint_address : lookup_address;
  end

  lookup_bram #(.DEPTH(DEPTH), .WIDTH(CODE_W)) u_ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_code),
    .read_address  (port_address),
    .read_data     (read_code)
  );

  // ---------------------------------------------------------------------------
  // Check groups
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    secded_enc #(.K(GROUP_W)) u_enc (
      .data (encode_source[GROUP_W*g +: GROUP_W]),
      .code (encoded[GROUP_CODE_W*g +: GROUP_CODE_W])
    );

    secded_dec #(.K(GROUP_W)) u_dec (
      .code          (read_code[GROUP_CODE_W*g +: GROUP_CODE_W]),
      .data          (decoded[GROUP_W*g +: GROUP_W]),
      .corrected     (group_corrected[g]),
      .uncorrectable (group_uncorrectable[g])
    );
  end

  always_ff @(posedge clk) begin
    decoded_q       <= decoded;
    corrected_q     <= group_corrected;
    uncorrectable_q <= group_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // Entry compares
  // ---------------------------------------------------------------------------
  if (SPLIT) begin : g_split
    // 128-bit keys are compared in two halves over two cycles. The results
    // are taken only from a lookup read, so they stay for both cycles.
    logic [7:0] upper_greater;
    logic [7:0] upper_equal;
    logic [7:0] lower_ge;
    logic       error_hold;
    logic [4:0] reading;

    always_ff @(posedge clk) begin
      reading <= {reading[3:0], lookup_next};

      for (int i = 0; i < 8; i++) begin
        upper_greater[i] <= lookup_key[KEY_W-1:HALF] > decoded_q[ENTRY_W*i + HALF +: HALF];
        upper_equal[i]   <= lookup_key[KEY_W-1:HALF] == decoded_q[ENTRY_W*i + HALF +: HALF];
        lower_ge[i]      <= lookup_key[HALF-1:0] >= decoded_q[ENTRY_W*i +: HALF];
        if (reading[4]) lookup_result[i] <= decoded_q[ENTRY_W*i + KEY_W +: 13];
      end
      error_hold <= |uncorrectable_q;

      lookup_ge    <= upper_greater | (upper_equal & lower_ge);
      lookup_error <= error_hold;
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        lookup_ge[i]     <= lookup_key >= decoded_q[ENTRY_W*i +: KEY_W];
        lookup_result[i] <= decoded_q[ENTRY_W*i + KEY_W +: 13];
      end
      lookup_error <= |uncorrectable_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Host access and scrub
  // ---------------------------------------------------------------------------
  assign captured           = (state == WAIT) && issued[READ_DELAY-1];
  assign word_uncorrectable = |uncorrectable_q;
  assign word_corrected     = |corrected_q && !word_uncorrectable;

  // The data part of write_code loads first, from the window for a host
  // write or from the decoded word after a read. The encoder then works from
  // that register alone, and its check bits load a cycle later, before the
  // write reaches the block. A host read returns the data part.
  logic encode_load;

  always_ff @(posedge clk) encode_load <= ((state == WRITE && op_host) || captured) && !rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    localparam int BASE = GROUP_CODE_W * g;

    assign encode_source[GROUP_W*g +: GROUP_W] = write_code[BASE +: GROUP_W];

    // the encoder passes the data through, and only its check bits are used
    logic unused;
    assign unused = ^encoded[BASE +: GROUP_W];

    always_ff @(posedge clk) begin
      if (state == WRITE && op_host)
        write_code[BASE +: GROUP_W] <= host_data[GROUP_W*g +: GROUP_W];
      else if (captured)
        write_code[BASE +: GROUP_W] <= decoded_q[GROUP_W*g +: GROUP_W];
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
    end else begin
      if (host_start) begin
        host_pending  <= 1'b1;
        host_is_write <= host_write;
      end
      if (scrub_tick) scrub_pending <= 1'b1;

      case (state)
        IDLE: begin
          if (host_pending) begin
            host_pending  <= 1'b0;
            op_host       <= 1'b1;
            maint_address <= host_index;
            state         <= host_is_write ? WRITE : READ;
          end else if (scrub_pending) begin
            scrub_pending <= 1'b0;
            op_host       <= 1'b0;
            maint_address <= scrub_address;
            state         <= READ;
          end
        end

        READ: if (read_go) state <= WAIT;

        WAIT: if (captured) begin
          if (op_host) begin
            state <= IDLE;
          end else if (word_corrected) begin
            state <= WRITE;
          end else begin
            scrub_address <= (scrub_address == ADDR_W'(DEPTH - 1)) ? '0 : scrub_address + 1'b1;
            state         <= IDLE;
          end
        end

        WRITE: if (write_go) begin
          if (!op_host) scrub_address <= (scrub_address == ADDR_W'(DEPTH - 1)) ? '0 : scrub_address + 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // A host read leaves its word in write_code, which holds it until the
  // next maintenance operation. Host writes finish when the codeword
  // reaches the block.
  always_ff @(posedge clk) begin
    host_done <= ((captured && op_host) || (maint_write && op_host)) && !rst;
    if (captured && op_host) begin
      host_corrected     <= word_corrected;
      host_uncorrectable <= word_uncorrectable;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    assign host_read_data[GROUP_W*g +: GROUP_W] = write_code[GROUP_CODE_W*g +: GROUP_W];
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  logic        count_corrected;
  logic        count_uncorrectable;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  assign count_corrected     = captured && !op_host && word_corrected;
  assign count_uncorrectable = captured && !op_host && word_uncorrectable;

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
