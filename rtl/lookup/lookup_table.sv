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
  parameter bit EARLY       = 0,
  parameter bit KEPT_TREE   = 0,
  parameter bit LATE_PARITY = 0,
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
  localparam int MAINT_DELAY = READ_DELAY + (LATE_PARITY ? 1 : 0);

  logic               op_host;
  logic [ADDR_W-1:0]  maint_address;
  logic               read_go;
  logic               maint_read;
  logic               maint_write;
  logic [ADDR_W-1:0]  write_address;
  logic               captured;
  logic               writing;
  logic               decoded_corrected;
  logic               decoded_uncorrectable;
  logic [WIDTH-1:0]   decoded_data;
  logic [CODE_W-WIDTH-1:0] decoded_checks;
  logic               maint_corrected;
  logic               maint_uncorrectable;
  logic [WIDTH-1:0]   maint_data;
  logic [CODE_W-WIDTH-1:0] maint_checks;

  logic [CODE_W-1:0]  write_code;
  logic [ADDR_W-1:0]  read_address [PORTS];
  logic [CODE_W-1:0]  read_code    [PORTS];
  logic [CODE_W-1:0]  raw;

  logic [WIDTH-1:0]   data_local;
  logic [CODE_W-WIDTH-1:0] checks_local;

  // ---------------------------------------------------------------------------
  // Window data
  // ---------------------------------------------------------------------------
  // The window's data and check bits are registered here, at each store,
  // with the command as load enable, which keeps stores of the same width
  // from being merged into one register.
  always_ff @(posedge clk) begin
    if (host_start) begin
      data_local   <= host_data;
      checks_local <= host_checks;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // A host write takes the window data with check bits encoded once for
  // every store of its width. A read takes the corrected word, check bits
  // included, so a scrub writes it back without encoding it again.
  always_ff @(posedge clk) begin
    write_address <= maint_address;
    if (writing && op_host) write_code <= {checks_local, data_local};
    else if (captured)      write_code <= {maint_checks, maint_data};
  end

  // With EARLY the caller gives the address with lookup_next, a cycle
  // ahead, and the port address is registered here, so a LUT RAM read
  // fans out from one flip-flop per bit.
  if (EARLY) begin : g_early
    logic [ADDR_W-1:0] address_early;

    always_ff @(posedge clk) address_early <= read_go ? maint_address : lookup_address;

    assign read_address[0] = address_early;

    logic unused;
    assign unused = maint_read;
  end else begin : g_late
    assign read_address[0] = maint_read ? maint_address : lookup_address;

    logic unused;
    assign unused = read_go;
  end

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

  // The walk takes the fast data of the decoder, and maintenance the exact
  // word, which differ only in a word that is flagged uncorrectable.
  lookup_check #(
    .K            (WIDTH),
    .SYNDROME_REG (SYNDROME_REG),
    .DATA_REG     (DATA_REG),
    .KEPT_TREE    (KEPT_TREE),
    .LATE_PARITY  (LATE_PARITY)
  ) u_dec (
    .clk           (clk),
    .code          (raw),
    .data          (decoded_data),
    .fast_data     (lookup_data),
    .checks        (decoded_checks),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  assign lookup_error = decoded_uncorrectable;

  // With LATE_PARITY the exact word and its flags are registered once more
  // for maintenance, which waits a cycle longer, because the parity behind
  // them is formed in the compare cycle of the walk.
  if (LATE_PARITY) begin : g_maint_reg
    always_ff @(posedge clk) begin
      maint_data          <= decoded_data;
      maint_checks        <= decoded_checks;
      maint_corrected     <= decoded_corrected;
      maint_uncorrectable <= decoded_uncorrectable;
    end
  end else begin : g_maint_direct
    assign maint_data          = decoded_data;
    assign maint_checks        = decoded_checks;
    assign maint_corrected     = decoded_corrected;
    assign maint_uncorrectable = decoded_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // Second read port
  // ---------------------------------------------------------------------------
  if (SECOND_PORT != 0) begin : g_second
    logic [CODE_W-1:0] second_raw;
    logic              second_corrected;
    logic [CODE_W-WIDTH-1:0] second_checks;

    assign read_address[1] = second_address;

    if (ASYNC_READ) begin : g_second_async
      // a LUT RAM read returns the old word in a write cycle
      if (RAW_REG) begin : g_raw
        always_ff @(posedge clk) second_raw <= read_code[1];
      end else begin : g_direct
        assign second_raw = read_code[1];
      end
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

    logic [WIDTH-1:0] second_exact;

    lookup_check #(
      .K            (WIDTH),
      .SYNDROME_REG (SYNDROME_REG),
      .DATA_REG     (DATA_REG),
      .KEPT_TREE    (KEPT_TREE),
      .LATE_PARITY  (LATE_PARITY)
    ) u_dec_second (
      .clk           (clk),
      .code          (second_raw),
      .data          (second_exact),
      .fast_data     (second_data),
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
  // A host read leaves its word in write_code, which holds it until the
  // next maintenance operation, so the window can take it a cycle later.
  lookup_maint #(.DEPTH(DEPTH), .INDEX_W(ADDR_W), .READ_DELAY(MAINT_DELAY)) u_maint (
    .clk                (clk),
    .rst                (rst),
    .host_start         (host_start),
    .host_write         (host_write),
    .host_index         (host_index),
    .scrub_tick         (scrub_tick),
    .port_free          (!lookup_next),
    .stream_last        (1'b0),
    .corrected          (maint_corrected),
    .uncorrectable      (maint_uncorrectable),
    .counter_clear      (counter_clear),
    .read_go            (read_go),
    .maint_read         (maint_read),
    .maint_write        (maint_write),
    .maint_address      (maint_address),
    .op_host            (op_host),
    .captured           (captured),
    .writing            (writing),
    .filled             (),
    .turning            (),
    .encode_high        (),
    .encode_low         (),
    .host_done          (host_done),
    .host_corrected     (host_corrected),
    .host_uncorrectable (host_uncorrectable),
    .counters           (counters)
  );

  assign host_read_data = write_code[WIDTH-1:0];

endmodule
