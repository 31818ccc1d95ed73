// ============================================================================
// downlink_fifo.sv — restartable Gray-pointer FIFO, synthesizable reset form
// ============================================================================

module downlink_fifo #(
  parameter int WIDTH  = 72,
  parameter int ADDR_W = 9
) (
  input  logic             clear,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_far_down,
  output logic [ADDR_W:0]  wr_level,

  input  logic             rd_clk,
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

  function automatic logic [ADDR_W:0] to_binary(input logic [ADDR_W:0] g);
    logic [ADDR_W:0] b;
    b[ADDR_W] = g[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] storage [0:(1 << ADDR_W) - 1];

  // one reset net per side, so each register has a single asynchronous load
  logic wr_reset, rd_reset;
  assign wr_reset = clear || wr_rst;
  assign rd_reset = clear || rd_rst;

  logic [ADDR_W:0] rd_bin, rd_gray;
  logic            rd_ready;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  // Pointers are cleared only by `clear`, which covers both sides. A side
  // restarting alone copies the far pointer while the far side holds still,
  // so the far synchronizer never sees a multi-bit jump that it acts on.
  logic [ADDR_W:0] wr_bin, wr_gray;
  logic [ADDR_W:0] rd_gray_at_wr, rd_bin_at_wr;
  logic            wr_ready;
  logic            rd_ready_at_wr;
  logic [3:0]      wr_settle;
  logic            wr_usable;

  sync_bit #(.WIDTH(ADDR_W + 1)) u_rd_gray_sync (
    .clk (wr_clk), .rst (clear), .d (rd_gray), .q (rd_gray_at_wr)
  );
  sync_bit u_rd_ready_sync (
    .clk (wr_clk), .rst (clear), .d (rd_ready), .q (rd_ready_at_wr)
  );

  assign rd_bin_at_wr = to_binary(rd_gray_at_wr);

  // restart: load from the reader while it holds still, unless it is down too
  always_ff @(posedge wr_clk or posedge wr_reset)
    if (wr_reset) begin
      wr_ready  <= 1'b0;
      wr_settle <= '0;
    end else if (!wr_ready) begin
      wr_settle <= wr_settle + 4'd1;
      if (wr_settle == 4'(SETTLE)) wr_ready <= 1'b1;
    end

  // far side returning: wait for its pointer to settle
  logic [3:0] wr_far_settle;
  always_ff @(posedge wr_clk or posedge clear)
    if (clear)                wr_far_settle <= '0;
    else if (!rd_ready_at_wr) wr_far_settle <= '0;
    else if (wr_far_settle != 4'(SETTLE)) wr_far_settle <= wr_far_settle + 4'd1;

  assign wr_far_down = !rd_ready_at_wr || wr_far_settle != 4'(SETTLE);
  assign wr_usable   = wr_ready && !wr_far_down;

  always_ff @(posedge wr_clk or posedge clear)
    if (clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!wr_ready && !wr_rst && rd_ready_at_wr) begin
      wr_bin  <= rd_bin_at_wr;
      wr_gray <= rd_gray_at_wr;
    end else if (wr_usable && wr_en && !wr_full) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  always_ff @(posedge wr_clk)
    if (wr_usable && wr_en && !wr_full) storage[wr_bin[ADDR_W-1:0]] <= wr_data;

  assign wr_level = wr_bin - rd_bin_at_wr;
  assign wr_full  = !wr_usable ? !wr_ready
                  : (wr_gray == {~rd_gray_at_wr[ADDR_W:ADDR_W-1], rd_gray_at_wr[ADDR_W-2:0]});

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_W:0] wr_gray_at_rd, wr_bin_at_rd;
  logic            wr_ready_at_rd;
  logic [3:0]      rd_settle;
  logic [3:0]      rd_far_settle;
  logic            rd_usable;

  sync_bit #(.WIDTH(ADDR_W + 1)) u_wr_gray_sync (
    .clk (rd_clk), .rst (clear), .d (wr_gray), .q (wr_gray_at_rd)
  );
  sync_bit u_wr_ready_sync (
    .clk (rd_clk), .rst (clear), .d (wr_ready), .q (wr_ready_at_rd)
  );

  assign wr_bin_at_rd = to_binary(wr_gray_at_rd);

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) begin
      rd_ready  <= 1'b0;
      rd_settle <= '0;
    end else if (!rd_ready) begin
      // the writer wins a double restart, so wait for it before copying
      if (wr_ready_at_rd) rd_settle <= rd_settle + 4'd1;
      if (rd_settle == 4'(SETTLE)) rd_ready <= 1'b1;
    end

  always_ff @(posedge rd_clk or posedge clear)
    if (clear)                rd_far_settle <= '0;
    else if (!wr_ready_at_rd) rd_far_settle <= '0;
    else if (rd_far_settle != 4'(SETTLE)) rd_far_settle <= rd_far_settle + 4'd1;

  assign rd_far_down = !wr_ready_at_rd || rd_far_settle != 4'(SETTLE);
  assign rd_usable   = rd_ready && !rd_far_down;
  assign rd_empty    = !rd_usable || (rd_gray == wr_gray_at_rd);

  always_ff @(posedge rd_clk or posedge clear)
    if (clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!rd_ready && !rd_rst && wr_ready_at_rd) begin
      rd_bin  <= wr_bin_at_rd;
      rd_gray <= wr_gray_at_rd;
    end else if (rd_en && !rd_empty) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  always_ff @(posedge rd_clk) rd_data <= storage[rd_bin[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) rd_valid <= 1'b0;
    else                 rd_valid <= rd_en && !rd_empty;

endmodule
