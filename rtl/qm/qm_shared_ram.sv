// ============================================================================
// qm_shared_ram.sv — slot-ordered per-queue RAM with background scrub
// ============================================================================

module qm_shared_ram #(
  parameter int WIDTH   = 88,
  parameter int CLIENTS = 4,
  // owners of the read and the write port in each cycle of the frame: a
  // client, CLIENTS for the scrub, or CLIENTS + 1 for none
  parameter int READ_OWNER  [16] = '{default: 0},
  parameter int WRITE_OWNER [16] = '{default: 0}
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         frame,

  input  logic [CLIENTS-1:0] req,
  input  logic [CLIENTS-1:0] we,
  input  logic [6:0]         addr  [CLIENTS],
  input  logic [WIDTH-1:0]   wdata [CLIENTS],
  output logic [CLIENTS-1:0] gnt,
  output logic [CLIENTS-1:0] rvalid,
  output logic [WIDTH-1:0]   rdata,
  output logic               rdata_corrected,
  output logic               rdata_uncorrectable,
  output logic [CLIENTS-1:0] rvalid_next,
  output logic [WIDTH-1:0]   rdata_next,

  input  logic               scrub_tick,
  output logic               ecc_corrected,
  output logic               ecc_uncorrectable
);

  logic             ram_we;
  logic [6:0]       ram_waddr, ram_raddr;
  logic [WIDTH-1:0] ram_wdata, ram_rdata;
  logic             ram_corr, ram_uncorr;

  qm_ecc_ram #(.WIDTH(WIDTH), .DEPTH(128), .BYPASS(1'b1), .READ_REG(1'b1)) u_ram (
    .clk              (clk),
    .wr_en            (ram_we),
    .wr_addr          (ram_waddr),
    .wr_data          (ram_wdata),
    .rd_addr          (ram_raddr),
    .rd_data          (ram_rdata),
    .rd_corrected     (ram_corr),
    .rd_uncorrectable (ram_uncorr)
  );

  // --------------------------------------------------------------------------
  // Slot owners
  // --------------------------------------------------------------------------
  // The owners of the next cycle are decoded into registers, so a grant is
  // the own request of the slot's client and never waits on another one.
  logic [CLIENTS+1:0] own_read, own_write;
  logic [CLIENTS+1:0] read_next, write_next;

  always_comb begin
    read_next  = '0;
    write_next = '0;
    for (int k = 0; k < 16; k++)
      if (4'(k) == 4'(frame + 4'd1)) begin
        read_next[READ_OWNER[k]]   = 1'b1;
        write_next[WRITE_OWNER[k]] = 1'b1;
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      own_read  <= '0;
      own_write <= '0;
    end else begin
      own_read  <= read_next;
      own_write <= write_next;
    end

  // --------------------------------------------------------------------------
  // Access of the cycle
  // --------------------------------------------------------------------------
  logic             scrub_pending, scrub_wait, scrub_wb;
  logic             scrub_dirty;
  logic [6:0]       scrub_addr;
  logic [WIDTH-1:0] scrub_data;
  logic             scrub_read, scrub_write;
  logic [CLIENTS-1:0] read_q1, read_q2;
  logic             scrub_read_q1, scrub_read_q2;
  logic             scrub_check, scrub_corr;

  // A read and a write of different clients can meet in one cycle. A read
  // of the word being written returns the old word, which is the word as it
  // was one cycle earlier.
  assign gnt         = req & ((we & own_write[CLIENTS-1:0]) | (~we & own_read[CLIENTS-1:0]));
  assign scrub_write = own_write[CLIENTS] && scrub_wb;
  assign scrub_read  = own_read[CLIENTS] && !scrub_wb && scrub_pending && !scrub_wait;

  always_comb begin
    ram_we    = scrub_write || (gnt & we) != '0;
    ram_waddr = own_write[CLIENTS] ? scrub_addr : '0;
    ram_raddr = own_read[CLIENTS] ? scrub_addr : '0;
    ram_wdata = own_write[CLIENTS] ? scrub_data : '0;
    for (int i = 0; i < CLIENTS; i++) begin
      ram_waddr = ram_waddr | (addr[i] & {7{own_write[i]}});
      ram_raddr = ram_raddr | (addr[i] & {7{own_read[i]}});
      ram_wdata = ram_wdata | (wdata[i] & {WIDTH{own_write[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Read return and scrub sequencing
  // --------------------------------------------------------------------------
  // The return is also given a cycle early, so a client can load its own
  // copy of a word in the cycle that rdata takes it.
  assign rvalid_next = read_q2;
  assign rdata_next  = ram_rdata;

  // The block RAM output is registered before the decoder, and the decoded
  // word again here, so read data returns three cycles after the grant.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_q1       <= '0;
      read_q2       <= '0;
      scrub_read_q1 <= 1'b0;
      scrub_read_q2 <= 1'b0;
      scrub_check   <= 1'b0;
      scrub_corr    <= 1'b0;
      rvalid        <= '0;
      rdata         <= '0;
      rdata_corrected     <= 1'b0;
      rdata_uncorrectable <= 1'b0;
      scrub_pending <= 1'b0;
      scrub_wait    <= 1'b0;
      scrub_wb      <= 1'b0;
      scrub_dirty   <= 1'b0;
      scrub_addr    <= '0;
      scrub_data    <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      read_q1       <= gnt & ~we;
      read_q2       <= read_q1;
      scrub_read_q1 <= scrub_read;
      scrub_read_q2 <= scrub_read_q1;
      rvalid        <= read_q2;
      rdata         <= ram_rdata;
      rdata_corrected     <= ram_corr;
      rdata_uncorrectable <= ram_uncorr;

      // the error counters hold the scrub's findings only
      ecc_corrected     <= scrub_read_q2 && ram_corr;
      ecc_uncorrectable <= scrub_read_q2 && ram_uncorr;

      if (scrub_tick) scrub_pending <= 1'b1;

      // a client write in the cycle of the scrub read already makes the
      // copy stale
      if (scrub_read) begin
        scrub_pending <= 1'b0;
        scrub_wait    <= 1'b1;
        scrub_dirty   <= ram_we && ram_waddr == scrub_addr;
      end else if (ram_we && ram_waddr == scrub_addr && !scrub_write) begin
        scrub_dirty <= 1'b1;
      end

      // A client write to the word since the scrub read cancels the
      // write-back, so a corrected copy never overwrites newer data.
      scrub_check <= scrub_read_q2;
      if (scrub_read_q2) begin
        scrub_data <= ram_rdata;
        scrub_corr <= ram_corr;
      end

      if (scrub_check) begin
        scrub_wait <= 1'b0;
        if (scrub_corr && !scrub_dirty && !(ram_we && ram_waddr == scrub_addr))
          scrub_wb <= 1'b1;
        else
          scrub_addr <= scrub_addr + 7'd1;
      end else if (scrub_write) begin
        scrub_wb   <= 1'b0;
        scrub_addr <= scrub_addr + 7'd1;
      end else if (scrub_wb && ram_we && ram_waddr == scrub_addr) begin
        scrub_wb   <= 1'b0;
        scrub_addr <= scrub_addr + 7'd1;
      end
    end

endmodule
