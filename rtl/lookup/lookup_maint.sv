// ============================================================================
// lookup_maint.sv — host access and scrub sequencer of a table store
// ============================================================================

module lookup_maint #(
  parameter int DEPTH      = 2048,
  parameter int INDEX_W    = 11,
  parameter int ROWS       = 1,
  parameter int READ_DELAY = 2,
  parameter bit WRITE_REG  = 0,
  parameter int TURN       = 0,
  parameter int ADDR_W     = INDEX_W + ((ROWS > 1) ? 1 : 0)
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               host_start,
  input  logic               host_write,
  input  logic [INDEX_W-1:0] host_index,
  input  logic               scrub_tick,
  input  logic               port_free,
  input  logic               stream_last,
  input  logic               corrected,
  input  logic               uncorrectable,
  input  logic               counter_clear,

  output logic               read_go,
  output logic               maint_read,
  output logic               maint_write,
  output logic [ADDR_W-1:0]  maint_address,
  output logic               op_host,
  output logic               captured,
  output logic               writing,
  output logic               filled,
  output logic               turning,
  output logic               encode_high,
  output logic               encode_low,
  output logic               host_done,
  output logic               host_corrected,
  output logic               host_uncorrectable,
  output logic [31:0]        counters
);

  localparam bit TWO_ROWS = ROWS > 1;

  localparam bit TURNS    = TWO_ROWS && TURN > 0;
  localparam int TURN_W   = (TURN > 1) ? $clog2(TURN) : 1;

  typedef enum logic [3:0] {IDLE, READ, WAIT, FILL, ENCODE_HIGH, TURN_ROWS, ENCODE_LOW, WRITE, DRAIN} maint_state_t;

  maint_state_t          state;
  logic                  host_pending;
  logic                  host_is_write;
  logic                  scrub_pending;
  logic [ADDR_W-1:0]     scrub_address;
  logic [ADDR_W-1:0]     scrub_next;
  logic                  write_go;
  logic [READ_DELAY-1:0] issued;
  logic                  start_local;
  logic                  write_local;
  logic [INDEX_W-1:0]    index_local;
  logic                  last_row;
  logic [TURN_W-1:0]     turn_count;
  logic                  turned;

  // ---------------------------------------------------------------------------
  // Window inputs
  // ---------------------------------------------------------------------------
  // The command is registered beside the store, so that no window flip-flop
  // drives the sequencer of a distant store.
  always_ff @(posedge clk) begin
    start_local <= host_start && !rst;
    if (host_start) begin
      write_local <= host_write;
      index_local <= host_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Port claim
  // ---------------------------------------------------------------------------
  // Maintenance takes the port one cycle after deciding, in a cycle that
  // port_free has shown free, so the store drives its port from registers.
  assign read_go  = (state == READ)  && port_free;
  assign write_go = (state == WRITE) && port_free;

  always_ff @(posedge clk) begin
    maint_read  <= read_go && !rst;
    maint_write <= write_go && !rst;
  end

  always_ff @(posedge clk) begin
    if (rst) issued <= '0;
    else     issued <= READ_DELAY'({issued, maint_read});
  end

  assign captured    = (state == WAIT) && issued[READ_DELAY-1];
  assign writing     = state == WRITE;
  assign filled      = (state == FILL) && stream_last;
  assign encode_high = state == ENCODE_HIGH;
  assign encode_low  = state == ENCODE_LOW;
  assign turning     = TURNS && state == TURN_ROWS;
  assign turned      = turn_count == TURN_W'(TURN - 1);
  assign last_row    = !TWO_ROWS || maint_address[0];
  assign scrub_next  = (scrub_address == ADDR_W'(DEPTH - 1)) ? '0 : scrub_address + 1'b1;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // A word of two rows is read row 0 first. A host write of such a word
  // waits in FILL for the window's stream and encodes both rows before it
  // writes, and a host read stays in DRAIN until its stream has left. With
  // TURN the store's buffer holds one row in each half and is turned by a
  // half for TURN cycles between the rows, after row 0 of a host read and
  // between the two encodes of a host write.
  always_ff @(posedge clk) begin
    if (state == TURN_ROWS) turn_count <= turn_count + 1'b1;
    else                    turn_count <= '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      op_host       <= 1'b0;
      host_pending  <= 1'b0;
      host_is_write <= 1'b0;
      scrub_pending <= 1'b0;
      scrub_address <= '0;
      if (TWO_ROWS) maint_address[0] <= 1'b0;
    end else begin
      if (start_local) begin
        host_pending  <= 1'b1;
        host_is_write <= write_local;
      end
      if (scrub_tick) scrub_pending <= 1'b1;

      case (state)
        IDLE: begin
          if (host_pending) begin
            host_pending  <= 1'b0;
            op_host       <= 1'b1;
            maint_address <= ADDR_W'(index_local) << (ADDR_W - INDEX_W);
            state         <= !host_is_write ? READ : TWO_ROWS ? FILL : WRITE;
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
            if (TWO_ROWS) maint_address[0] <= 1'b1;
            state <= last_row ? (TWO_ROWS ? DRAIN : IDLE) : TURNS ? TURN_ROWS : READ;
          end else if (corrected) begin
            state <= WRITE;
          end else begin
            scrub_address <= scrub_next;
            state         <= IDLE;
          end
        end

        FILL: if (stream_last) state <= ENCODE_HIGH;

        ENCODE_HIGH: state <= TURNS ? TURN_ROWS : ENCODE_LOW;

        // a read turns before row 1, a write before its row 0 encode
        TURN_ROWS: if (turned) state <= maint_address[0] ? READ : ENCODE_LOW;

        ENCODE_LOW: state <= WRITE;

        WRITE: if (write_go) begin
          if (!op_host) scrub_address <= scrub_next;
          state <= IDLE;
        end

        DRAIN: if (stream_last) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Host handshake
  // ---------------------------------------------------------------------------
  // Done marks a buffer ready for a write stream, the last row of a read, or
  // the cycle in which a write reaches the store. With WRITE_REG the store
  // registers the write once more, so done follows maint_write.
  logic write_issued;

  assign write_issued = WRITE_REG ? maint_write : write_go;

  always_ff @(posedge clk) begin
    host_done <= ((TWO_ROWS && state == IDLE && host_pending && host_is_write)
                  || (captured && op_host && last_row)
                  || (write_issued && op_host)) && !rst;
    if (captured && op_host) begin
      host_corrected     <= (TWO_ROWS && maint_address[0] && host_corrected) || corrected;
      host_uncorrectable <= (TWO_ROWS && maint_address[0] && host_uncorrectable) || uncorrectable;
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  logic        count_corrected;
  logic        count_uncorrectable;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  // The scrub results are counted a cycle after their capture, so that the
  // decoder flags of a leaf, which come from check groups across the die,
  // reach a register before the counters' enables.
  always_ff @(posedge clk) begin
    count_corrected     <= captured && !op_host && corrected && !rst;
    count_uncorrectable <= captured && !op_host && uncorrectable && !rst;
  end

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
