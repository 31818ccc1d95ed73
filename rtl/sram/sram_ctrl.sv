// ============================================================================
// sram_ctrl.sv — lockstep ZBT SRAM pair controller and clock crossing
// ============================================================================

module sram_ctrl #(
  parameter int CAPTURE = 3
) (
  input  logic        clear,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        sram_clk,
  input  logic        sram_rst,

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
  // Clock crossing FIFOs
  // ==========================================================================
  logic        cmd_full, cmd_far_down;
  logic        cmd_rd_en, cmd_rd_valid, cmd_empty, cmd_rd_far_down;
  logic [26:0] cmd_rd_data;
  logic        wd_full, wd_far_down;
  logic        wd_rd_en, wd_rd_valid, wd_empty, wd_rd_far_down;
  logic [71:0] wd_rd_data;
  logic        rdf_wr_en, rdf_full, rdf_far_down;
  logic [9:0]  rdf_level;
  logic [71:0] rdf_wr_data;
  logic        rdf_empty, rdf_rd_far_down;
  logic [5:0]  cmd_level;
  logic [9:0]  wd_level;

  async_fifo #(.WIDTH(27), .ADDR_W(5)) u_cmd (
    .clear       (clear),
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_en       (sram_cmd_valid && sram_cmd_ready),
    .wr_data     ({sram_cmd_write, sram_cmd_addr, sram_cmd_words_m1}),
    .wr_full     (cmd_full),
    .wr_far_down (cmd_far_down),
    .wr_level    (cmd_level),
    .rd_clk      (sram_clk),
    .rd_rst      (sram_rst),
    .rd_en       (cmd_rd_en),
    .rd_data     (cmd_rd_data),
    .rd_valid    (cmd_rd_valid),
    .rd_empty    (cmd_empty),
    .rd_far_down (cmd_rd_far_down)
  );

  async_fifo #(.WIDTH(72), .ADDR_W(9)) u_write_data (
    .clear       (clear),
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_en       (sram_wr_valid && sram_wr_ready),
    .wr_data     (sram_wr_data),
    .wr_full     (wd_full),
    .wr_far_down (wd_far_down),
    .wr_level    (wd_level),
    .rd_clk      (sram_clk),
    .rd_rst      (sram_rst),
    .rd_en       (wd_rd_en),
    .rd_data     (wd_rd_data),
    .rd_valid    (wd_rd_valid),
    .rd_empty    (wd_empty),
    .rd_far_down (wd_rd_far_down)
  );

  async_fifo #(.WIDTH(72), .ADDR_W(9)) u_read_data (
    .clear       (clear),
    .wr_clk      (sram_clk),
    .wr_rst      (sram_rst),
    .wr_en       (rdf_wr_en),
    .wr_data     (rdf_wr_data),
    .wr_full     (rdf_full),
    .wr_far_down (rdf_far_down),
    .wr_level    (rdf_level),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_en       (!rdf_empty),
    .rd_data     (sram_rd_data),
    .rd_valid    (sram_rd_valid),
    .rd_empty    (rdf_empty),
    .rd_far_down (rdf_rd_far_down)
  );

  // The queue manager drains read data every cycle, so the core side never
  // holds it back.
  assign sram_up = !cmd_far_down && !wd_far_down && !rdf_rd_far_down;

  // Ready comes from a register fed by a registered level, so it stops
  // three entries short of full to cover the pushes that land meanwhile.
  logic [5:0] cmd_level_q;
  logic [9:0] wd_level_q;
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      cmd_level_q    <= '0;
      wd_level_q     <= '0;
      sram_cmd_ready <= 1'b0;
      sram_wr_ready  <= 1'b0;
    end else begin
      cmd_level_q    <= cmd_level;
      wd_level_q     <= wd_level;
      sram_cmd_ready <= !cmd_full && !cmd_far_down && cmd_level_q < 6'd29;
      sram_wr_ready  <= !wd_full && !wd_far_down && wd_level_q < 10'd509;
    end

  // ==========================================================================
  // Command sequencing (sram_clk)
  // ==========================================================================
  logic        cur_valid, cur_write;
  logic [19:0] cur_addr;
  logic [5:0]  cur_left;
  logic        eff_valid, eff_write;
  logic [19:0] eff_addr;
  logic [5:0]  eff_left;
  logic        issue, issue_write, issue_read;
  logic        last_write;
  logic [3:0]  inflight;
  logic        sram_usable;
  logic        read_room;

  // Write data waits in a four-word buffer, so the issue decision looks at
  // a local count rather than the FIFO's pointer compare.
  logic [71:0] wbuf [4];
  logic [1:0]  wbuf_head, wbuf_tail;
  logic [2:0]  wbuf_count;
  logic [71:0] wbuf_out;
  logic        wbuf_out_valid;
  logic        wbuf_pop;
  logic        wd_stage_valid;
  logic [71:0] wd_stage_data;

  // Room in the read-data FIFO is judged a cycle late, from a level that
  // leaves space for every read that can be in flight meanwhile.
  logic [9:0] rdf_level_q;
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      rdf_level_q <= '0;
      read_room   <= 1'b0;
    end else begin
      rdf_level_q <= rdf_level;
      read_room   <= 11'(rdf_level_q) + 11'(inflight) < 11'd488;
    end

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) sram_usable <= 1'b0;
    else          sram_usable <= !cmd_rd_far_down && !wd_rd_far_down && !rdf_far_down;

  // Commands wait in a four-entry queue filled ahead of need, so the FIFO's
  // read enable does not depend on the issue decision.
  logic [26:0] cmdq [4];
  logic [1:0]  cmdq_head, cmdq_tail;
  logic [2:0]  cmdq_count;
  logic        cmdq_pop;

  // The word issued comes from the current command, else from the head of
  // the queue, else straight from the FIFO output.
  logic        take_queue, take_fifo;
  logic [26:0] next_cmd;

  always_comb begin
    take_queue = !cur_valid && cmdq_count != '0;
    take_fifo  = !cur_valid && cmdq_count == '0 && cmd_rd_valid;
    next_cmd   = take_queue ? cmdq[cmdq_head] : cmd_rd_data;
    if (cur_valid) begin
      eff_valid = 1'b1;
      eff_write = cur_write;
      eff_addr  = cur_addr;
      eff_left  = cur_left;
    end else begin
      eff_valid = take_queue || take_fifo;
      eff_write = next_cmd[26];
      eff_addr  = next_cmd[25:6];
      eff_left  = next_cmd[5:0];
    end

    // A read right after a write waits one cycle so the pads release DQ
    // before the SRAM drives it.
    issue_write = eff_valid && eff_write && wbuf_count != '0;
    issue_read  = eff_valid && !eff_write && !last_write && read_room;
    issue       = sram_usable && (issue_write || issue_read);

    cmdq_pop  = take_queue;
    cmd_rd_en = sram_usable && !cmd_empty && cmdq_count + 3'(cmd_rd_valid) < 3'd3;
    wbuf_pop  = issue && eff_write;
    wd_rd_en  = sram_usable && !wd_empty && 3'(wbuf_count) + 3'(wd_rd_valid) + 3'(wd_stage_valid) < 3'd4;
  end

  // The FIFO's block RAM output is registered once before the write buffer,
  // because its clock-to-out alone takes most of the cycle.
  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) wd_stage_valid <= 1'b0;
    else          wd_stage_valid <= wd_rd_valid && sram_usable;
  always_ff @(posedge sram_clk) wd_stage_data <= wd_rd_data;

  always_ff @(posedge sram_clk)
    if (wd_stage_valid) wbuf[wbuf_tail] <= wd_stage_data;

  // A restart of the far side drops the command and data in hand, which
  // belong to the old run of the queue manager.

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      wbuf_head      <= '0;
      wbuf_tail      <= '0;
      wbuf_count     <= '0;
      wbuf_out       <= '0;
      wbuf_out_valid <= 1'b0;
    end else begin
      wbuf_out       <= wbuf[wbuf_head];
      wbuf_out_valid <= wbuf_pop;
      if (!sram_usable) begin
        wbuf_head  <= wbuf_tail;
        wbuf_count <= '0;
      end else begin
        if (wd_stage_valid) wbuf_tail <= wbuf_tail + 2'd1;
        if (wbuf_pop)    wbuf_head <= wbuf_head + 2'd1;
        wbuf_count <= wbuf_count + 3'(wd_stage_valid) - 3'(wbuf_pop);
      end
    end

  always_ff @(posedge sram_clk)
    if (cmd_rd_valid && !take_fifo) cmdq[cmdq_tail] <= cmd_rd_data;

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      cmdq_head  <= '0;
      cmdq_tail  <= '0;
      cmdq_count <= '0;
    end else if (!sram_usable) begin
      cmdq_head  <= cmdq_tail;
      cmdq_count <= '0;
    end else begin
      if (cmd_rd_valid && !take_fifo) cmdq_tail <= cmdq_tail + 2'd1;
      if (cmdq_pop)                   cmdq_head <= cmdq_head + 2'd1;
      cmdq_count <= cmdq_count + 3'(cmd_rd_valid && !take_fifo) - 3'(cmdq_pop);
    end

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      cur_valid  <= 1'b0;
      cur_write  <= 1'b0;
      cur_addr   <= '0;
      cur_left   <= '0;
      last_write <= 1'b0;
    end else begin
      last_write <= issue && eff_write;
      if (!sram_usable) begin
        cur_valid <= 1'b0;
      end else if (issue) begin
        // a burst never crosses its 64-word page, so only the word offset counts
        cur_valid <= eff_left != '0;
        cur_write <= eff_write;
        cur_addr  <= {eff_addr[19:6], eff_addr[5:0] + 6'd1};
        cur_left  <= eff_left - 6'd1;
      end else if (eff_valid) begin
        cur_valid <= 1'b1;
        cur_write <= eff_write;
        cur_addr  <= eff_addr;
        cur_left  <= eff_left;
      end
    end

  // ==========================================================================
  // Pad pipeline
  // ==========================================================================
  // cycle a: issue; a+1: address on the pads; a+3: write data on the pads;
  // read data is captured in the input cells at the edge that starts cycle
  // a+1+CAPTURE.
  logic        addr_ce_n, addr_we_n;
  logic [19:0] addr_next;
  logic [71:0] write_stage;
  logic        write_stage_valid;
  logic [CAPTURE:0] read_pipe;
  logic [71:0] dq_captured;
  logic        oe_n_next;

  assign addr_ce_n = !issue;
  assign addr_we_n = !(issue && eff_write);
  // Without a command the FIFO output holds a word that was never written,
  // so the pins are driven to zero rather than follow it.
  assign addr_next = eff_valid ? eff_addr : '0;
  assign oe_n_next = !sram_usable;

  sram_oreg #(.WIDTH(20)) u_a_addr (.clk(sram_clk), .rst(sram_rst), .d(addr_next), .q(sram_a_addr));
  sram_oreg #(.WIDTH(20)) u_b_addr (.clk(sram_clk), .rst(sram_rst), .d(addr_next), .q(sram_b_addr));

  // control pins come out of reset deselected
  sram_oreg #(.WIDTH(3), .USE_RESET(1'b0)) u_a_ctrl (.clk(sram_clk), .rst(sram_rst),
    .d({addr_ce_n, addr_we_n, oe_n_next}), .q({sram_a_ce_n, sram_a_we_n, sram_a_oe_n}));
  sram_oreg #(.WIDTH(3), .USE_RESET(1'b0)) u_b_ctrl (.clk(sram_clk), .rst(sram_rst),
    .d({addr_ce_n, addr_we_n, oe_n_next}), .q({sram_b_ce_n, sram_b_we_n, sram_b_oe_n}));

  sram_clkout u_a_clk (.clk(sram_clk), .rst(sram_rst), .q(sram_a_clk));
  sram_clkout u_b_clk (.clk(sram_clk), .rst(sram_rst), .q(sram_b_clk));

  always_ff @(posedge sram_clk or posedge sram_rst)
    if (sram_rst) begin
      write_stage       <= '0;
      write_stage_valid <= 1'b0;
      read_pipe         <= '0;
      inflight          <= '0;
    end else begin
      write_stage       <= wbuf_out;
      write_stage_valid <= wbuf_out_valid;
      read_pipe         <= {read_pipe[CAPTURE-1:0], issue && !eff_write};
      inflight          <= inflight + 4'(issue && !eff_write) - 4'(read_pipe[CAPTURE]);
    end

  sram_dq_pad #(.WIDTH(36)) u_a_dq (
    .clk (sram_clk), .rst (sram_rst), .out_data (write_stage[71:36]), .drive_next (write_stage_valid),
    .in_data (dq_captured[71:36]), .pad (sram_a_dq)
  );
  sram_dq_pad #(.WIDTH(36)) u_b_dq (
    .clk (sram_clk), .rst (sram_rst), .out_data (write_stage[35:0]), .drive_next (write_stage_valid),
    .in_data (dq_captured[35:0]), .pad (sram_b_dq)
  );

  assign rdf_wr_en   = read_pipe[CAPTURE];
  assign rdf_wr_data = dq_captured;

  // Read data is captured with the internal clock, so the feedback clocks
  // are not used. The budget in the unit documentation shows the margin.
  logic unused_inputs;
  assign unused_inputs = ^{sram_a_fb, sram_b_fb, reg_we, reg_index, reg_wdata, rdf_full};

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
