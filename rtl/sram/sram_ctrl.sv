// ============================================================================
// sram_ctrl.sv — lockstep ZBT SRAM pair controller
// ============================================================================

module sram_ctrl #(
  parameter int CAPTURE    = 3,
  parameter int PAD_STAGES = 2
) (
  input  logic        clear,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        sram_clk,
  input  logic        sram_pin_clk,
  input  logic        sram_rst,
  input  logic [1:0]  sram_pad_rst,

  input  logic        sram_cmd_valid,
  output logic        sram_cmd_ready,
  input  logic        sram_cmd_write,
  input  logic [19:0] sram_cmd_addr,
  input  logic [5:0]  sram_cmd_words_m1,
  input  logic        sram_wr_valid,
  output logic        sram_wr_ready,
  input  logic [71:0] sram_wr_data,
  output logic        sram_rd_valid,
  output logic [71:0] sram_rd_data,
  output logic        sram_up,

  output logic [19:0] sram_a_addr,
  output logic [19:0] sram_b_addr,
  inout  wire  [35:0] sram_a_dq,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_a_clk,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_oe_n,
  output logic        sram_b_clk,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_oe_n,
  input  logic        sram_a_fb,
  input  logic        sram_b_fb,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_index,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // ==========================================================================
  // Pad stages
  // ==========================================================================
  // Every pin of both SRAMs is PAD_STAGES registers from the core part in
  // each direction. Four stages cover the longest route on the die, so the
  // testbench build option SRAM_STAGES_MAX runs the controller with them.
  localparam int MAX_PAD_STAGES = 4;
`ifdef SRAM_STAGES_MAX
  localparam int STAGES = MAX_PAD_STAGES;
`else
  localparam int STAGES = PAD_STAGES;
`endif

  if (STAGES < 1 || STAGES > MAX_PAD_STAGES) begin : g_stage_check
    $error("sram_ctrl: PAD_STAGES must lie between 1 and %0d", MAX_PAD_STAGES);
  end

  // The testbench passes sram_stages=max on to the run as well, so a case
  // cannot pass on a build with other stages. Only Verilator runs the cases.
`ifdef VERILATOR
  initial
    if ($test$plusargs("sram_stages=max") && STAGES != MAX_PAD_STAGES)
      $fatal(1, "sram_ctrl: sram_stages=max asked for, but built with %0d pad stages", STAGES);
`endif

  // ==========================================================================
  // Core part
  // ==========================================================================
  logic        cmd_full, cmd_far_down;
  logic [5:0]  cmd_level;
  logic        wd_wr_en, wd_full, wd_far_down;
  logic [5:0]  wd_level;
  logic [71:0] wd_wr_data;
  logic        rdf_rd_far_down;
  logic [19:0] pad_addr;
  logic [2:0]  pad_control_n;
  logic [71:0] pad_write_data, pad_read_data;
  logic        pad_release, pad_reset;

  sram_core #(.CAPTURE(CAPTURE), .STAGES(STAGES)) u_sram_core (
    .clear          (clear),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .sram_clk       (sram_clk),
    .sram_rst       (sram_rst),
    .cmd_push       (sram_cmd_valid && sram_cmd_ready),
    .cmd_write      (sram_cmd_write),
    .cmd_addr       (sram_cmd_addr),
    .cmd_words_m1   (sram_cmd_words_m1),
    .cmd_full       (cmd_full),
    .cmd_far_down   (cmd_far_down),
    .cmd_level      (cmd_level),
    .wd_push        (wd_wr_en),
    .wd_data        (wd_wr_data),
    .wd_full        (wd_full),
    .wd_far_down    (wd_far_down),
    .wd_level       (wd_level),
    .rd_valid       (sram_rd_valid),
    .rd_data        (sram_rd_data),
    .rd_far_down    (rdf_rd_far_down),
    .pad_addr       (pad_addr),
    .pad_control_n  (pad_control_n),
    .pad_write_data (pad_write_data),
    .pad_release    (pad_release),
    .pad_reset      (pad_reset),
    .pad_read_data  (pad_read_data)
  );

  // The queue manager drains read data every cycle, so the core side never
  // holds it back.
  assign sram_up = !cmd_far_down && !wd_far_down && !rdf_rd_far_down;

  // ==========================================================================
  // Pad slices
  // ==========================================================================
  // SRAM A is split at its bank boundary: bank 0 holds the address, the
  // controls, the clock and DQ[5:0], bank 1 holds DQ[35:6]. SRAM A carries
  // word bits [71:36] and SRAM B bits [35:0].
  //
  // Data pin groups, by their I/O tiles in the pin file
  //   SRAM A left   DQ[5:0]                            top, columns 60 to 65
  //   SRAM A right  DQ[20:6], DQ[35:21]                top, columns 69 to 85 and 96 to 112
  //   SRAM B        DQ[6:0], DQ[21:7], DQ[35:22]       right, rows 77 to 80 and 83 to 92,
  //                                                    bottom, columns 107 to 121
  localparam logic [5:0]  GROUPS_A_LEFT  = 6'b00_0001;
  localparam logic [29:0] GROUPS_A_RIGHT = 30'h0000_8001;
  localparam logic [35:0] GROUPS_B       = 36'h0_0040_0081;
  logic [19:0] right_addr_unused;
  logic [2:0]  right_control_unused;
  logic        right_clk_unused;

  sram_pad_slice #(.STAGES(STAGES), .CONTROL(1'b1), .DQ_WIDTH(6), .GROUP_START(GROUPS_A_LEFT)) u_slice_a_left (
    .clk           (sram_clk),
    .pin_clk       (sram_pin_clk),
    .reset_pins    (pad_reset),
    .addr          (pad_addr),
    .control_n     (pad_control_n),
    .write_data    (pad_write_data[41:36]),
    .release_pins  (pad_release),
    .read_data     (pad_read_data[41:36]),
    .pad_addr      (sram_a_addr),
    .pad_control_n ({sram_a_ce_n, sram_a_we_n, sram_a_oe_n}),
    .pad_clk       (sram_a_clk),
    .pad_dq        (sram_a_dq[5:0])
  );

  sram_pad_slice #(.STAGES(STAGES), .CONTROL(1'b0), .DQ_WIDTH(30), .GROUP_START(GROUPS_A_RIGHT)) u_slice_a_right (
    .clk           (sram_clk),
    .pin_clk       (1'b0),
    .reset_pins    (pad_reset),
    .addr          ('0),
    .control_n     ('1),
    .write_data    (pad_write_data[71:42]),
    .release_pins  (pad_release),
    .read_data     (pad_read_data[71:42]),
    .pad_addr      (right_addr_unused),
    .pad_control_n (right_control_unused),
    .pad_clk       (right_clk_unused),
    .pad_dq        (sram_a_dq[35:6])
  );

  sram_pad_slice #(.STAGES(STAGES), .CONTROL(1'b1), .DQ_WIDTH(36), .GROUP_START(GROUPS_B)) u_slice_b (
    .clk           (sram_clk),
    .pin_clk       (sram_pin_clk),
    .reset_pins    (pad_reset),
    .addr          (pad_addr),
    .control_n     (pad_control_n),
    .write_data    (pad_write_data[35:0]),
    .release_pins  (pad_release),
    .read_data     (pad_read_data[35:0]),
    .pad_addr      (sram_b_addr),
    .pad_control_n ({sram_b_ce_n, sram_b_we_n, sram_b_oe_n}),
    .pad_clk       (sram_b_clk),
    .pad_dq        (sram_b_dq)
  );

  // Read data is captured with the internal clock, so the feedback clocks
  // are not used. The budget in the unit documentation shows the margin.
  // The slices take their reset from the core part along the route, so the
  // pad resets of the shell are not used either.
  logic unused_inputs;
  assign unused_inputs = ^{sram_a_fb, sram_b_fb, sram_pad_rst, reg_we, reg_index, reg_wdata,
                          right_addr_unused, right_control_unused, right_clk_unused};

  // ==========================================================================
  // Write-data store (core_clk)
  // ==========================================================================
  logic [71:0] store [512];
  logic [9:0]  store_wr, store_rd;
  logic [71:0] store_q, xfer_data, direct_data;
  logic        store_q_valid, xfer_valid, direct_valid;
  logic        push, direct, store_pop, store_flush;
  logic        xfer_open;
  logic [5:0]  xfer_level_q;

  // A word that finds the store and its pipeline empty goes straight to the
  // crossing FIFO, so an idle store adds one cycle rather than three. The
  // store is emptied while the SRAM side restarts, because its words belong
  // to the queue manager's previous run.
  assign push      = sram_wr_valid && sram_wr_ready;
  assign direct    = push && xfer_open && !store_flush
                  && store_rd == store_wr && !store_q_valid && !xfer_valid;
  assign store_pop = store_rd != store_wr && xfer_open && !store_flush;

  always_ff @(posedge core_clk)
    if (push && !direct) store[store_wr[8:0]] <= sram_wr_data;

  always_ff @(posedge core_clk) begin
    store_q     <= store[store_rd[8:0]];
    xfer_data   <= store_q;
    direct_data <= sram_wr_data;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      store_wr      <= '0;
      store_rd      <= '0;
      store_q_valid <= 1'b0;
      xfer_valid    <= 1'b0;
      direct_valid  <= 1'b0;
      store_flush   <= 1'b1;
      xfer_open     <= 1'b0;
      xfer_level_q  <= '0;
    end else begin
      if (push && !direct) store_wr <= store_wr + 10'd1;
      if (store_flush)    store_rd <= store_wr;
      else if (store_pop) store_rd <= store_rd + 10'd1;
      store_q_valid <= store_pop;
      xfer_valid    <= store_q_valid && !store_flush;
      direct_valid  <= direct;
      store_flush   <= wd_far_down;
      xfer_level_q  <= wd_level;
      // five words can be on their way when the registered level is seen
      xfer_open     <= !wd_far_down && !wd_full && xfer_level_q < 6'd28;
    end

  // the two sources never hold a word in the same cycle
  assign wd_wr_en   = xfer_valid || direct_valid;
  assign wd_wr_data = direct_valid ? direct_data : xfer_data;

  // Ready comes from a register fed by registered levels, so it stops short
  // of full to cover the pushes that land meanwhile. A full FIFO with a zero
  // level is its own side still restarting.
  logic [5:0] cmd_level_q;
  logic [9:0] store_level_q;
  logic       wd_down_q;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      cmd_level_q    <= '0;
      store_level_q  <= '0;
      wd_down_q      <= 1'b1;
      sram_cmd_ready <= 1'b0;
      sram_wr_ready  <= 1'b0;
    end else begin
      cmd_level_q    <= cmd_level;
      store_level_q  <= store_wr - store_rd;
      wd_down_q      <= wd_far_down || (wd_full && wd_level == '0);
      sram_cmd_ready <= !cmd_full && !cmd_far_down && cmd_level_q < 6'd29;
      sram_wr_ready  <= !wd_down_q && store_level_q < 10'd509;
    end

  // ==========================================================================
  // Status and counters (core_clk)
  // ==========================================================================
  logic [31:0] write_bursts, read_bursts, write_words, read_words;
  logic [15:0] restarts;
  logic        up_q;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      write_bursts <= '0;
      read_bursts  <= '0;
      write_words  <= '0;
      read_words   <= '0;
      restarts     <= '0;
      up_q         <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      up_q <= sram_up;
      if (up_q && !sram_up) restarts <= restarts + 16'd1;
      if (sram_cmd_valid && sram_cmd_ready) begin
        if (sram_cmd_write) write_bursts <= write_bursts + 32'd1;
        else                read_bursts  <= read_bursts + 32'd1;
      end
      if (sram_wr_valid && sram_wr_ready) write_words <= write_words + 32'd1;
      if (sram_rd_valid)                  read_words  <= read_words + 32'd1;

      reg_ack <= reg_req;
      case (reg_addr)
        16'h0200: reg_rdata <= {30'd0, sram_up, up_q};
        16'h0204: reg_rdata <= write_bursts;
        16'h0208: reg_rdata <= read_bursts;
        16'h020C: reg_rdata <= write_words;
        16'h0210: reg_rdata <= read_words;
        16'h0214: reg_rdata <= {16'd0, restarts};
        default:  reg_rdata <= router_pkg::REG_UNKNOWN;
      endcase
    end

endmodule
