// ============================================================================
// lookup_table.sv — protected table RAM with host access and scrub
// ============================================================================

module lookup_table #(
  parameter int DEPTH       = 2048,
  parameter int WIDTH       = 32,
  parameter int DECODE      = 1,
  parameter int SECOND_PORT = 0,
  parameter int BANKS       = 1,
  parameter bit RAW_REG     = 1,
  parameter bit ASYNC_READ  = 0,
  parameter int ADDR_W      = $clog2(DEPTH),
  parameter int CODE_W      = WIDTH + router_pkg::secded_checks(WIDTH)
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              lookup_next,
  input  logic [ADDR_W-1:0] lookup_address,
  output logic [WIDTH-1:0]  lookup_data,
  output logic              lookup_error,

  input  logic [ADDR_W-1:0] second_address,
  output logic [WIDTH-1:0]  second_data,
  output logic              second_error,

  input  logic              host_start,
  input  logic              host_write,
  input  logic [ADDR_W-1:0] host_index,
  input  logic [WIDTH-1:0]  host_data,
  input  logic [CODE_W-WIDTH-1:0] host_checks,
  output logic              host_done,
  output logic [WIDTH-1:0]  host_read_data,
  output logic              host_corrected,
  output logic              host_uncorrectable,

  input  logic              scrub_tick,
  input  logic              counter_clear,
  output logic [31:0]       counters
);

  // DECODE 3 registers the syndrome and corrects without a data register
  localparam bit SYNDROME_REG = DECODE >= 2;
  localparam bit DATA_REG     = DECODE == 1 || DECODE == 2;
  localparam int READ_DELAY   = (ASYNC_READ ? 0 : 1) + (RAW_REG ? 1 : 0) + SYNDROME_REG + DATA_REG
                                + (BANKS > 1 ? 1 : 0);
  localparam int PORTS      = (SECOND_PORT != 0) ? 2 : 1;

  typedef enum logic [1:0] {IDLE, READ, WAIT, WRITE} maint_state_t;

  maint_state_t       state;
  logic               op_host;
  logic               host_pending;
  logic               host_is_write;
  logic               scrub_pending;
  logic [ADDR_W-1:0]  maint_address;
  logic [ADDR_W-1:0]  scrub_address;
  logic [READ_DELAY-1:0] issued;
  logic               read_go;
  logic               write_go;
  logic               maint_read;
  logic               maint_write;
  logic [ADDR_W-1:0]  write_address;
  logic               captured;
  logic               decoded_corrected;
  logic [CODE_W-WIDTH-1:0] decoded_checks;
  logic [15:0]        corrected_count;
  logic [15:0]        uncorrectable_count;
  logic               count_corrected;
  logic               count_uncorrectable;

  logic [CODE_W-1:0]  write_code;
  logic [ADDR_W-1:0]  read_address [PORTS];
  logic [CODE_W-1:0]  read_code    [PORTS];
  logic [CODE_W-1:0]  raw;

  logic               start_local;
  logic               write_local;
  logic [ADDR_W-1:0]  index_local;
  logic [WIDTH-1:0]   data_local;
  logic [CODE_W-WIDTH-1:0] checks_local;

  // ---------------------------------------------------------------------------
  // Window inputs
  // ---------------------------------------------------------------------------
  // The window's command, index and data are registered here, at each
  // store, so that no window flip-flop drives every store. The load enable
  // keeps stores of the same width from being merged into one register.
  always_ff @(posedge clk) begin
    start_local <= host_start && !rst;
    if (host_start) begin
      write_local  <= host_write;
      index_local  <= host_index;
      data_local   <= host_data;
      checks_local <= host_checks;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // Maintenance takes the port one cycle after deciding, in a cycle that
  // lookup_next has shown free, so the block's address select, write enable
  // and write data all come straight from registers.
  assign read_go  = (state == READ)  && !lookup_next;
  assign write_go = (state == WRITE) && !lookup_next;

  // A host write takes the window data with check bits encoded once for
  // every store of its width. A read takes the corrected word, check bits
  // included, so a scrub writes it back without encoding it again.
  always_ff @(posedge clk) begin
    maint_read    <= read_go && !rst;
    maint_write   <= write_go && !rst;
    write_address <= maint_address;
    if (state == WRITE && op_host) write_code <= {checks_local, data_local};
    else if (captured)             write_code <= {decoded_checks, lookup_data};
  end

  assign read_address[0] = maint_read ? maint_address : lookup_address;

  lookup_ram #(
    .DEPTH      (DEPTH),
    .WIDTH      (CODE_W),
    .READ_PORTS (PORTS),
    .BANKS      (BANKS),
    .ASYNC_READ (ASYNC_READ)
  ) u_ram (
    .clk           (clk),
    .write_enable  (maint_write),
    .write_address (write_address),
    .write_data    (write_code),
    .read_address  (read_address),
    .read_data     (read_code)
  );

  // LUT RAM reads need no second register after the read register
  if (RAW_REG) begin : g_raw
    always_ff @(posedge clk) raw <= read_code[0];
  end else begin : g_no_raw
    assign raw = read_code[0];
  end

  lookup_check #(.K(WIDTH), .SYNDROME_REG(SYNDROME_REG), .DATA_REG(DATA_REG)) u_dec (
    .clk           (clk),
    .code          (raw),
    .data          (lookup_data),
    .checks        (decoded_checks),
    .corrected     (decoded_corrected),
    .uncorrectable (lookup_error)
  );

  // ---------------------------------------------------------------------------
  // Second read port
  // ---------------------------------------------------------------------------
  if (SECOND_PORT != 0) begin : g_second
    logic [CODE_W-1:0] second_raw;
    logic              second_corrected;
    logic [CODE_W-WIDTH-1:0] second_checks;

    assign read_address[1] = second_address;

    if (ASYNC_READ) begin : g_second_async
      // an unregistered LUT RAM read returns the old word in a write cycle
      assign second_raw = read_code[1];
    end else begin : g_second_sync
      // The block returns undefined data when its other port writes the
      // same word, so the written codeword is substituted. It stays in
      // write_code until the next maintenance operation.
      logic collide;

      always_ff @(posedge clk) collide <= maint_write && (write_address == second_address);

      if (RAW_REG) begin : g_raw
        always_ff @(posedge clk) second_raw <= collide ? write_code : read_code[1];
      end else begin : g_direct
        assign second_raw = collide ? write_code : read_code[1];
      end
    end

    lookup_check #(.K(WIDTH), .SYNDROME_REG(SYNDROME_REG), .DATA_REG(DATA_REG)) u_dec_second (
      .clk           (clk),
      .code          (second_raw),
      .data          (second_data),
      .checks        (second_checks),
      .corrected     (second_corrected),
      .uncorrectable (second_error)
    );
  end else begin : g_no_second
    assign second_data  = '0;
    assign second_error = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Host access and scrub
  // ---------------------------------------------------------------------------
  assign captured = (state == WAIT) && issued[READ_DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) issued <= '0;
    else     issued <= READ_DELAY'({issued, maint_read});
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
            maint_address <= index_local;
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
          end else if (decoded_corrected) begin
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
  // next maintenance operation, so the window can take it a cycle later.
  always_ff @(posedge clk) begin
    host_done <= ((captured && op_host) || (write_go && op_host)) && !rst;
    if (captured && op_host) begin
      host_corrected     <= decoded_corrected;
      host_uncorrectable <= lookup_error;
    end
  end

  assign host_read_data = write_code[WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  assign count_corrected     = captured && !op_host && decoded_corrected;
  assign count_uncorrectable = captured && !op_host && lookup_error;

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
