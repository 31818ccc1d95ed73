// ============================================================================
// lookup_ffnodes.sv — top separator levels held in flip-flops
// ============================================================================

module lookup_ffnodes #(
  parameter int COUNT   = 15,
  parameter int WIDTH   = 32,
  parameter int INDEX_W = $clog2(COUNT + 1),
  parameter int CODE_W  = WIDTH + router_pkg::secded_checks(WIDTH)
) (
  input  logic               clk,
  input  logic               rst,

  output logic [WIDTH-1:0]   separator [1:COUNT],
  output logic [COUNT:1]     separator_error,

  input  logic               host_start,
  input  logic               host_write,
  input  logic [INDEX_W-1:0] host_index,
  input  logic [WIDTH-1:0]   host_data,
  output logic               host_done,
  output logic [WIDTH-1:0]   host_read_data,
  output logic               host_corrected,
  output logic               host_uncorrectable,

  input  logic               scrub_tick,
  input  logic               counter_clear,
  output logic [31:0]        counters
);

  logic [CODE_W-1:0]  code [1:COUNT];
  logic [COUNT:1]     corrected;
  logic [WIDTH-1:0]   write_data;
  logic [CODE_W-1:0]  write_code;
  logic [INDEX_W-1:0] write_index;
  logic               write_enable;
  logic               host_pending;
  logic               host_is_write;
  logic               host_wait;
  logic               scrub_pending;
  logic [1:0]         settle;
  logic [INDEX_W-1:0] scrub_index;
  logic               scrub_step;
  logic               count_corrected;
  logic               count_uncorrectable;
  logic [15:0]        corrected_count;
  logic [15:0]        uncorrectable_count;

  // ---------------------------------------------------------------------------
  // Codewords and their decoded copies
  // ---------------------------------------------------------------------------
  initial for (int n = 1; n <= COUNT; n++) code[n] = '0;

  secded_enc #(.K(WIDTH)) u_enc (
    .data (write_data),
    .code (write_code)
  );

  always_ff @(posedge clk) begin
    if (write_enable) code[write_index] <= write_code;
  end

  // Every separator is decoded on every cycle, so the walk reads corrected
  // values one cycle after any write.
  for (genvar n = 1; n <= COUNT; n++) begin : g_node
    lookup_check #(.K(WIDTH)) u_dec (
      .clk           (clk),
      .code          (code[n]),
      .data          (separator[n]),
      .corrected     (corrected[n]),
      .uncorrectable (separator_error[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Host access and scrub
  // ---------------------------------------------------------------------------
  // A scrub step waits two cycles after any write, so the decoded copy it
  // checks is never older than the codeword.
  assign scrub_step = scrub_pending && !host_pending && !host_wait && settle == 2'd0;

  always_comb begin
    write_enable = 1'b0;
    write_index  = host_index;
    write_data   = host_data;
    if (host_pending && host_is_write) begin
      write_enable = 1'b1;
    end else if (scrub_step && corrected[scrub_index]) begin
      write_enable = 1'b1;
      write_index  = scrub_index;
      write_data   = separator[scrub_index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending  <= 1'b0;
      host_is_write <= 1'b0;
      host_wait     <= 1'b0;
      host_done     <= 1'b0;
      scrub_pending <= 1'b0;
      scrub_index   <= INDEX_W'(1);
      settle        <= '0;
    end else begin
      host_done <= 1'b0;
      settle    <= write_enable ? 2'd2 : (settle != 2'd0 ? settle - 1'b1 : settle);

      if (host_start) begin
        host_pending  <= 1'b1;
        host_is_write <= host_write;
      end

      // reads take the decoded copy, writes finish at once
      if (host_pending) begin
        host_pending <= 1'b0;
        if (host_is_write) host_done <= 1'b1;
        else               host_wait <= 1'b1;
      end
      if (host_wait) begin
        host_wait <= 1'b0;
        host_done <= 1'b1;
      end

      if (scrub_tick) scrub_pending <= 1'b1;
      if (scrub_step) begin
        scrub_pending <= 1'b0;
        scrub_index   <= (scrub_index == INDEX_W'(COUNT)) ? INDEX_W'(1) : scrub_index + 1'b1;
      end
    end
  end

  // The decoded copy holds its value through the cycle of host_done, because
  // a scrub write-back waits for the host operation to end.
  assign host_read_data     = separator[host_index];
  assign host_corrected     = corrected[host_index];
  assign host_uncorrectable = separator_error[host_index];

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  assign count_corrected     = scrub_step && corrected[scrub_index];
  assign count_uncorrectable = scrub_step && separator_error[scrub_index];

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
