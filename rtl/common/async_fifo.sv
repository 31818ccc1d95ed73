// ============================================================================
// async_fifo.sv — Gray-pointer FIFO that survives a reset of either side
// ============================================================================

module async_fifo #(
  parameter int WIDTH  = 72,
  parameter int ADDR_W = 9,
  parameter bit LEVEL_STAGE = 1'b0,
  parameter bit BLOCK_OUTREG = 1'b0,
  parameter bit EMPTY_STAGE = 1'b0,
  parameter bit STEP_STAGE = 1'b0,
  parameter bit STEP_AHEAD = 1'b0,
  parameter bit READ_GAP = 1'b0,
  parameter bit WRITE_STAGE = 1'b0,
  parameter bit SETTLE_STAGE = 1'b0,
  parameter bit READ_COPY = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_far_down,
  output logic [ADDR_W:0]  wr_level,

  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic             rd_empty,
  output logic             rd_far_down
);

  localparam int SETTLE = 15;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] b);
    return b ^ (b >> 1);
  endfunction

  // each bit is its own reduction, so synthesis builds trees and no chain
  function automatic logic [ADDR_W:0] to_binary(input logic [ADDR_W:0] g);
    logic [ADDR_W:0] b;
    for (int i = 0; i <= ADDR_W; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  logic [ADDR_W:0]   rd_bin, rd_gray;
  logic [ADDR_W-1:0] rd_addr;
  logic              rd_ready;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  // Pointers are cleared only by the power-on clear, which each side takes
  // released on its own clock (wr_clear, rd_clear). A side restarting alone
  // copies the far pointer while the far side holds still, so the far
  // synchronizer never sees a multi-bit jump that it acts on.
  logic [ADDR_W:0] wr_bin, wr_gray;
  logic [ADDR_W:0] rd_gray_at_wr, rd_bin_at_wr;
  logic            wr_ready;
  logic            rd_ready_at_wr;
  logic [3:0]      wr_settle;
  logic            wr_usable;

  sync_bit #(.WIDTH(ADDR_W + 1)) u_rd_gray_sync (
    .clk (wr_clk), .rst (wr_clear), .d (rd_gray), .q (rd_gray_at_wr)
  );
  sync_bit u_rd_ready_sync (
    .clk (wr_clk), .rst (wr_clear), .d (rd_ready), .q (rd_ready_at_wr)
  );

  assign rd_bin_at_wr = to_binary(rd_gray_at_wr);

  // With LEVEL_STAGE the decoded far pointer gets a register of its own
  // before the level subtract. The level then lags the reader one clock
  // more, which only makes it larger.
  logic [ADDR_W:0] rd_bin_at_level;
  if (LEVEL_STAGE) begin : g_level_stage
    always_ff @(posedge wr_clk or posedge wr_clear)
      if (wr_clear) rd_bin_at_level <= '0;
      else       rd_bin_at_level <= rd_bin_at_wr;
  end else begin : g_level_direct
    assign rd_bin_at_level = rd_bin_at_wr;
  end

  // restart: load from the reader while it holds still, unless it is down too
  logic wr_side_rst;
  assign wr_side_rst = wr_clear | wr_rst;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ready  <= 1'b0;
      wr_settle <= '0;
    end else if (!wr_ready) begin
      wr_settle <= wr_settle + 4'd1;
      if (wr_settle == 4'(SETTLE)) wr_ready <= 1'b1;
    end

  // far side returning: wait for its pointer to settle
  logic [3:0] wr_far_settle;
  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear)             wr_far_settle <= '0;
    else if (!rd_ready_at_wr) wr_far_settle <= '0;
    else if (wr_far_settle != 4'(SETTLE)) wr_far_settle <= wr_far_settle + 4'd1;

  // With SETTLE_STAGE the end of the count is a register of its own, set
  // from the count a clock ahead, so the far-side test of a write is one
  // gate from flops. It equals the compare in every clock.
  logic wr_far_settled;
  if (SETTLE_STAGE) begin : g_settle_stage
    always_ff @(posedge wr_clk or posedge wr_clear)
      if (wr_clear) wr_far_settled <= 1'b0;
      else          wr_far_settled <= rd_ready_at_wr && wr_far_settle >= 4'(SETTLE - 1);

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
    always @(posedge wr_clk)
      if (wr_far_settled != (wr_far_settle == 4'(SETTLE)))
        $error("async_fifo: settled flag %0b against the settle count %0d", wr_far_settled, wr_far_settle);
`endif
`endif
  end else begin : g_settle_direct
    assign wr_far_settled = wr_far_settle == 4'(SETTLE);
  end

  logic wr_far_now;
  assign wr_far_now = !rd_ready_at_wr || !wr_far_settled;
  assign wr_usable  = wr_ready && !wr_far_now;

  logic            wr_write, wr_open, wr_at_full, wr_copy;
  logic [ADDR_W:0] wr_bin_step, wr_gray_step, rd_bin_copy, rd_gray_copy, rd_gray_full;
  assign wr_copy  = !wr_ready && !wr_rst && rd_ready_at_wr;
  assign wr_write = wr_open && wr_en && !wr_at_full;

  // write pointer that is one lap ahead of the read pointer
  assign rd_gray_full = {~rd_gray_at_wr[ADDR_W:ADDR_W-1], rd_gray_at_wr[ADDR_W-2:0]};

  always_ff @(posedge wr_clk or posedge wr_clear)
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_copy) begin
      wr_bin  <= rd_bin_copy;
      wr_gray <= rd_gray_copy;
    end else if (wr_write) begin
      wr_bin  <= wr_bin_step;
      wr_gray <= wr_gray_step;
    end

  // With WRITE_STAGE the ready and far-side flags, and with them wr_full
  // and wr_far_down, are registered. The full compare is registered for
  // both outcomes of the write, against the far pointer of the clock
  // before, and the stepped pointer is held as in STEP_STAGE, so a write
  // enable meets flops only. The stale far pointer can only hold full a
  // clock longer. A reader that goes down is seen a clock later, so one
  // more word can be written while it restarts. The reader copies the write
  // pointer for 15 clocks after its own reset, long after that word. The
  // registered ready flag keeps the first write a clock behind the last
  // restart copy, which gives the step registers that clock to catch up.
  // The restart copy takes the far pointer a clock late from registers, so
  // its Gray decode stays out of the pointer's input. The reader holds
  // still for all of the copy, so only the last copy counts. The level is
  // gated by the same registered flags, so it reads zero while writes are
  // refused and the settle test stays out of the subtract.
  if (WRITE_STAGE) begin : g_write_stage
    logic wr_ready_held, wr_far_held, wr_blocked, wr_same;

    always_ff @(posedge wr_clk or posedge wr_clear)
      if (wr_clear) begin
        rd_bin_copy  <= '0;
        rd_gray_copy <= '0;
      end else begin
        rd_bin_copy  <= rd_bin_at_wr;
        rd_gray_copy <= rd_gray_at_wr;
      end

    always_ff @(posedge wr_clk or posedge wr_side_rst)
      if (wr_side_rst) begin
        wr_ready_held <= 1'b0;
        wr_far_held   <= 1'b1;
      end else begin
        wr_ready_held <= wr_ready;
        wr_far_held   <= wr_far_now;
      end

    assign wr_blocked = !wr_ready_held || wr_far_held;

    always_ff @(posedge wr_clk or posedge wr_clear)
      if (wr_clear) begin
        wr_bin_step  <= (ADDR_W + 1)'(1);
        wr_gray_step <= to_gray((ADDR_W + 1)'(1));
      end else if (wr_blocked) begin
        wr_bin_step  <= wr_bin + 1'b1;
        wr_gray_step <= to_gray(wr_bin + 1'b1);
      end else if (wr_write) begin
        wr_bin_step  <= wr_bin_step + 1'b1;
        wr_gray_step <= to_gray(wr_bin_step + 1'b1);
      end

    always_ff @(posedge wr_clk or posedge wr_clear)
      if (wr_clear)     wr_same <= 1'b0;
      else if (wr_copy) wr_same <= 1'b0;
      else              wr_same <= (wr_write ? wr_gray_step : wr_gray) == rd_gray_full;

    assign wr_open     = !wr_blocked;
    assign wr_at_full  = wr_same;
    assign wr_full     = !wr_ready_held || (!wr_far_held && wr_same);
    assign wr_far_down = wr_far_held;

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
    logic [ADDR_W:0] wr_held;
    assign wr_held = wr_bin - rd_bin;
    always @(posedge wr_clk) begin
      if (wr_write && wr_usable && rd_ready && wr_held[ADDR_W])
        $error("async_fifo: write at pointer %0d with the FIFO full", wr_bin);
      if (!wr_blocked && (wr_bin_step != wr_bin + 1'b1 || wr_gray_step != to_gray(wr_bin + 1'b1)))
        $error("async_fifo: write step %0d is not one past the write pointer %0d", wr_bin_step, wr_bin);
    end
`endif
`endif
  end else begin : g_write_direct
    assign rd_bin_copy  = rd_bin_at_wr;
    assign rd_gray_copy = rd_gray_at_wr;
    assign wr_bin_step  = wr_bin + 1'b1;
    assign wr_gray_step = to_gray(wr_bin + 1'b1);
    assign wr_open      = wr_usable;
    assign wr_at_full   = wr_gray == rd_gray_full;
    assign wr_full      = !wr_usable ? !wr_ready : wr_at_full;
    assign wr_far_down  = wr_far_now;
  end

  assign wr_level = wr_open ? wr_bin - rd_bin_at_level : '0;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_W:0] wr_gray_at_rd, wr_bin_at_rd;
  logic            wr_ready_at_rd;
  logic [3:0]      rd_settle;
  logic [3:0]      rd_far_settle;
  logic            rd_usable, rd_same, rd_blocked;

  sync_bit #(.WIDTH(ADDR_W + 1)) u_wr_gray_sync (
    .clk (rd_clk), .rst (rd_clear), .d (wr_gray), .q (wr_gray_at_rd)
  );
  sync_bit u_wr_ready_sync (
    .clk (rd_clk), .rst (rd_clear), .d (wr_ready), .q (wr_ready_at_rd)
  );

  assign wr_bin_at_rd = to_binary(wr_gray_at_rd);

  logic rd_side_rst;
  assign rd_side_rst = rd_clear | rd_rst;

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ready  <= 1'b0;
      rd_settle <= '0;
    end else if (!rd_ready) begin
      // the writer wins a double restart, so wait for it before copying
      if (wr_ready_at_rd) rd_settle <= rd_settle + 4'd1;
      if (rd_settle == 4'(SETTLE)) rd_ready <= 1'b1;
    end

  always_ff @(posedge rd_clk or posedge rd_clear)
    if (rd_clear)             rd_far_settle <= '0;
    else if (!wr_ready_at_rd) rd_far_settle <= '0;
    else if (rd_far_settle != 4'(SETTLE)) rd_far_settle <= rd_far_settle + 4'd1;

  assign rd_far_down = !wr_ready_at_rd || rd_far_settle != 4'(SETTLE);
  assign rd_usable   = rd_ready && !rd_far_down;
  logic            rd_gap, rd_fetch;
  logic [ADDR_W:0] rd_bin_step, rd_gray_step, wr_bin_copy, wr_gray_copy;
  assign rd_empty    = rd_blocked || rd_same || rd_gap;
  assign rd_fetch    = rd_en && !rd_empty;

  // With READ_GAP a read is followed by a clock without one, so the
  // registered empty compare needs no read outcome. In that clock it still
  // holds the compare of the pointer before the read. It suits a reader
  // that takes a word every other clock or less.
  if (READ_GAP) begin : g_read_gap
    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) rd_gap <= 1'b0;
      else             rd_gap <= rd_fetch;

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
    logic [ADDR_W:0] wr_gray_seen;
    always @(posedge rd_clk) begin
      wr_gray_seen <= wr_gray_at_rd;
      if (rd_fetch && rd_gray == wr_gray_seen)
        $error("async_fifo: read at pointer %0d with nothing written", rd_bin);
    end
`endif
`endif
  end else begin : g_read_back_to_back
    assign rd_gap = 1'b0;
  end

  // With READ_COPY the RAM read address is a register of its own that
  // loads exactly what the low bits of rd_bin load, so the placer can put
  // it by the RAM while rd_bin stays with the Gray encode and compares.
  // The block is kept because synthesis otherwise merges the twins.
  if (READ_COPY && !BLOCK_OUTREG) begin : g_read_copy
    (* keep *) always_ff @(posedge rd_clk or posedge rd_clear)
      if (rd_clear) begin
        rd_bin  <= '0;
        rd_gray <= '0;
        rd_addr <= '0;
      end else if (!rd_ready && !rd_rst && wr_ready_at_rd) begin
        rd_bin  <= wr_bin_copy;
        rd_gray <= wr_gray_copy;
        rd_addr <= wr_bin_copy[ADDR_W-1:0];
      end else if (rd_fetch) begin
        rd_bin  <= rd_bin_step;
        rd_gray <= rd_gray_step;
        rd_addr <= rd_bin_step[ADDR_W-1:0];
      end

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
    always @(posedge rd_clk)
      if (rd_addr != rd_bin[ADDR_W-1:0])
        $error("async_fifo: read address copy %0d against the read pointer %0d", rd_addr, rd_bin);
`endif
`endif
  end else begin : g_read_pointer
    always_ff @(posedge rd_clk or posedge rd_clear)
      if (rd_clear) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end else if (!rd_ready && !rd_rst && wr_ready_at_rd) begin
        rd_bin  <= wr_bin_copy;
        rd_gray <= wr_gray_copy;
      end else if (rd_fetch) begin
        rd_bin  <= rd_bin_step;
        rd_gray <= rd_gray_step;
      end

    assign rd_addr = rd_bin[ADDR_W-1:0];
  end

  // With STEP_STAGE the stepped read pointer and its Gray code are held in
  // registers, so a read only moves flops. They follow the pointer while
  // the read side is blocked and step with it on every read. STEP_STAGE
  // needs EMPTY_STAGE, whose registered block keeps the first read a clock
  // behind the last restart copy, which gives them that clock to catch up.
  // The restart copy takes the far pointer a clock late from registers, so
  // its Gray decode stays out of the pointer's input. The writer holds
  // still for all of the copy, so only the last copy counts.
  if (STEP_STAGE) begin : g_step_stage
    always_ff @(posedge rd_clk or posedge rd_clear)
      if (rd_clear) begin
        wr_bin_copy  <= '0;
        wr_gray_copy <= '0;
      end else begin
        wr_bin_copy  <= wr_bin_at_rd;
        wr_gray_copy <= wr_gray_at_rd;
      end

    // With STEP_AHEAD the pointer plus two is held as well, so no increment
    // feeds a Gray encode in the same clock. The step then takes two clocks
    // to catch up after a restart copy, and EMPTY_STAGE keeps the read side
    // blocked for one clock more.
    if (STEP_AHEAD) begin : g_step_ahead
      logic [ADDR_W:0] rd_bin_ahead;

      always_ff @(posedge rd_clk or posedge rd_clear)
        if (rd_clear) begin
          rd_bin_step  <= (ADDR_W + 1)'(1);
          rd_gray_step <= to_gray((ADDR_W + 1)'(1));
          rd_bin_ahead <= (ADDR_W + 1)'(2);
        end else if (rd_blocked) begin
          rd_bin_step  <= rd_bin + 1'b1;
          rd_gray_step <= to_gray(rd_bin_step);
          rd_bin_ahead <= rd_bin_step + 1'b1;
        end else if (rd_fetch) begin
          rd_bin_step  <= rd_bin_ahead;
          rd_gray_step <= to_gray(rd_bin_ahead);
          rd_bin_ahead <= rd_bin_ahead + 1'b1;
        end

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
      always @(posedge rd_clk)
        if (!rd_blocked && rd_bin_ahead != rd_bin + (ADDR_W + 1)'(2))
          $error("async_fifo: read step ahead %0d is not two past the read pointer %0d", rd_bin_ahead, rd_bin);
`endif
`endif
    end else begin : g_step_next
      always_ff @(posedge rd_clk or posedge rd_clear)
        if (rd_clear) begin
          rd_bin_step  <= (ADDR_W + 1)'(1);
          rd_gray_step <= to_gray((ADDR_W + 1)'(1));
        end else if (rd_blocked) begin
          rd_bin_step  <= rd_bin + 1'b1;
          rd_gray_step <= to_gray(rd_bin + 1'b1);
        end else if (rd_fetch) begin
          rd_bin_step  <= rd_bin_step + 1'b1;
          rd_gray_step <= to_gray(rd_bin_step + 1'b1);
        end
    end

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
    always @(posedge rd_clk)
      if (!rd_blocked && (rd_bin_step != rd_bin + 1'b1 || rd_gray_step != to_gray(rd_bin + 1'b1)))
        $error("async_fifo: read step %0d is not one past the read pointer %0d", rd_bin_step, rd_bin);
`endif
`endif
  end else begin : g_step_direct
    assign wr_bin_copy  = wr_bin_at_rd;
    assign wr_gray_copy = wr_gray_at_rd;
    assign rd_bin_step  = rd_bin + 1'b1;
    assign rd_gray_step = to_gray(rd_bin + 1'b1);
  end

  // With EMPTY_STAGE the pointer compare is registered for both outcomes of
  // the read, against the far pointer of the clock before, and the usable
  // test is registered too. A word written then shows a clock later, and a
  // read enable meets flops, not compares. A far side that goes down is
  // seen a clock later, so one more word can be read from a writer that is
  // already restarting. It was written before, and the writer keeps copying
  // the read pointer until it settles.
  if (EMPTY_STAGE) begin : g_empty_stage
    logic rd_unusable_held;

    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) begin
        rd_unusable_held <= 1'b1;
        rd_blocked       <= 1'b1;
      end else begin
        rd_unusable_held <= !rd_usable;
        rd_blocked       <= !rd_usable || (STEP_AHEAD && rd_unusable_held);
      end

    always_ff @(posedge rd_clk or posedge rd_clear)
      if (rd_clear)                                     rd_same <= 1'b1;
      else if (!rd_ready && !rd_rst && wr_ready_at_rd) rd_same <= 1'b1;
      else if (READ_GAP)                                rd_same <= rd_gray == wr_gray_at_rd;
      else                                              rd_same <= rd_fetch ? rd_gray_step == wr_gray_at_rd
                                                                            : rd_gray == wr_gray_at_rd;
  end else begin : g_empty_direct
    assign rd_same    = rd_gray == wr_gray_at_rd;
    assign rd_blocked = !rd_usable;
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  if (BLOCK_OUTREG) begin : g_block
    // Block RAM cells of 512 x 36 with the output register on, for a read
    // clock too fast for the array's own clock-to-out. Synthesis does not
    // infer that register, so the cells are placed here by hand, and read
    // data and rd_valid arrive a clock later. ADDR_W must be 9. At 36 bits
    // the low half leaves on DOA, and nextpnr takes its register from
    // REGMODE_A, so both ports are set to OUTREG. With port A on NOREG the
    // low half is timed with the array's 4.85 ns clock-to-out.
    localparam int BLOCKS = (WIDTH + 35) / 36;

    logic [36*BLOCKS-1:0] write_word, read_word;
    logic [8:0]           write_addr, read_addr;
    assign write_word = (36 * BLOCKS)'(wr_data);
    assign write_addr = wr_bin[8:0];
    assign read_addr  = rd_addr;
    assign rd_data    = read_word[WIDTH-1:0];

    for (genvar b = 0; b < BLOCKS; b++) begin : g_cell
      logic [17:0] low_in, high_in, low_out, high_out;
      assign low_in  = write_word[36 * b +: 18];
      assign high_in = write_word[36 * b + 18 +: 18];
      assign read_word[36 * b +: 36] = {high_out, low_out};

      DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG")
      ) u_ram (
        .DIA17 (low_in[17]),  .DIA16 (low_in[16]),  .DIA15 (low_in[15]),  .DIA14 (low_in[14]),
        .DIA13 (low_in[13]),  .DIA12 (low_in[12]),  .DIA11 (low_in[11]),  .DIA10 (low_in[10]),
        .DIA9  (low_in[9]),   .DIA8  (low_in[8]),   .DIA7  (low_in[7]),   .DIA6  (low_in[6]),
        .DIA5  (low_in[5]),   .DIA4  (low_in[4]),   .DIA3  (low_in[3]),   .DIA2  (low_in[2]),
        .DIA1  (low_in[1]),   .DIA0  (low_in[0]),
        .DIB17 (high_in[17]), .DIB16 (high_in[16]), .DIB15 (high_in[15]), .DIB14 (high_in[14]),
        .DIB13 (high_in[13]), .DIB12 (high_in[12]), .DIB11 (high_in[11]), .DIB10 (high_in[10]),
        .DIB9  (high_in[9]),  .DIB8  (high_in[8]),  .DIB7  (high_in[7]),  .DIB6  (high_in[6]),
        .DIB5  (high_in[5]),  .DIB4  (high_in[4]),  .DIB3  (high_in[3]),  .DIB2  (high_in[2]),
        .DIB1  (high_in[1]),  .DIB0  (high_in[0]),
        .ADA13 (write_addr[8]), .ADA12 (write_addr[7]), .ADA11 (write_addr[6]), .ADA10 (write_addr[5]),
        .ADA9  (write_addr[4]), .ADA8  (write_addr[3]), .ADA7  (write_addr[2]), .ADA6  (write_addr[1]),
        .ADA5  (write_addr[0]), .ADA4  (1'b0),
        .ADA3  (wr_write),      .ADA2  (wr_write),      .ADA1  (wr_write),      .ADA0  (wr_write),
        .CEA   (1'b1), .OCEA (1'b1), .CLKA (wr_clk), .WEA (1'b1), .RSTA (1'b0),
        .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADB13 (read_addr[8]),  .ADB12 (read_addr[7]),  .ADB11 (read_addr[6]),  .ADB10 (read_addr[5]),
        .ADB9  (read_addr[4]),  .ADB8  (read_addr[3]),  .ADB7  (read_addr[2]),  .ADB6  (read_addr[1]),
        .ADB5  (read_addr[0]),  .ADB4  (1'b0),
        .ADB3  (1'b0),          .ADB2  (1'b0),          .ADB1  (1'b0),          .ADB0  (1'b0),
        .CEB   (1'b1), .OCEB (1'b1), .CLKB (rd_clk), .WEB (1'b0), .RSTB (1'b0),
        .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .DOA17 (low_out[17]),  .DOA16 (low_out[16]),  .DOA15 (low_out[15]),  .DOA14 (low_out[14]),
        .DOA13 (low_out[13]),  .DOA12 (low_out[12]),  .DOA11 (low_out[11]),  .DOA10 (low_out[10]),
        .DOA9  (low_out[9]),   .DOA8  (low_out[8]),   .DOA7  (low_out[7]),   .DOA6  (low_out[6]),
        .DOA5  (low_out[5]),   .DOA4  (low_out[4]),   .DOA3  (low_out[3]),   .DOA2  (low_out[2]),
        .DOA1  (low_out[1]),   .DOA0  (low_out[0]),
        .DOB17 (high_out[17]), .DOB16 (high_out[16]), .DOB15 (high_out[15]), .DOB14 (high_out[14]),
        .DOB13 (high_out[13]), .DOB12 (high_out[12]), .DOB11 (high_out[11]), .DOB10 (high_out[10]),
        .DOB9  (high_out[9]),  .DOB8  (high_out[8]),  .DOB7  (high_out[7]),  .DOB6  (high_out[6]),
        .DOB5  (high_out[5]),  .DOB4  (high_out[4]),  .DOB3  (high_out[3]),  .DOB2  (high_out[2]),
        .DOB1  (high_out[1]),  .DOB0  (high_out[0])
      );
    end

    logic rd_fetched;
    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) begin
        rd_fetched <= 1'b0;
        rd_valid   <= 1'b0;
      end else begin
        rd_fetched <= rd_fetch;
        rd_valid   <= rd_fetched;
      end
  end else begin : g_inferred
    logic [WIDTH-1:0] storage [0:(1 << ADDR_W) - 1];

    always_ff @(posedge wr_clk) if (wr_write) storage[wr_bin[ADDR_W-1:0]] <= wr_data;
    always_ff @(posedge rd_clk) rd_data <= storage[rd_addr];

    always_ff @(posedge rd_clk or posedge rd_side_rst)
      if (rd_side_rst) rd_valid <= 1'b0;
      else             rd_valid <= rd_fetch;
  end

endmodule
