// ============================================================================
// qm_shared_ram.sv — arbitrated per-queue RAM with background scrub
// ============================================================================

module qm_shared_ram #(
  parameter int WIDTH   = 88,
  parameter int CLIENTS = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [CLIENTS-1:0] req,
  input  logic [CLIENTS-1:0] we,
  input  logic [6:0]         addr  [CLIENTS],
  input  logic [WIDTH-1:0]   wdata [CLIENTS],
  output logic [CLIENTS-1:0] gnt,
  output logic [CLIENTS-1:0] rvalid,
  output logic [WIDTH-1:0]   rdata,

  input  logic               scrub_tick,
  output logic               ecc_corrected,
  output logic               ecc_uncorrectable
);

  logic             ram_we, ram_re;
  logic [6:0]       ram_waddr, ram_raddr;
  logic [WIDTH-1:0] ram_wdata, ram_rdata;
  logic             ram_corr, ram_uncorr;

  qm_ecc_ram #(.WIDTH(WIDTH), .DEPTH(128), .BYPASS(1'b0)) u_ram (
    .clk              (clk),
    .wr_en            (ram_we),
    .wr_addr          (ram_waddr),
    .wr_data          (ram_wdata),
    .rd_en            (ram_re),
    .rd_addr          (ram_raddr),
    .rd_data          (ram_rdata),
    .rd_corrected     (ram_corr),
    .rd_uncorrectable (ram_uncorr)
  );

  // --------------------------------------------------------------------------
  // One access per cycle, lowest client first, scrub last
  // --------------------------------------------------------------------------
  logic             scrub_pending, scrub_wait, scrub_wb;
  logic             scrub_dirty;
  logic [6:0]       scrub_addr;
  logic [WIDTH-1:0] scrub_data;
  logic             scrub_read, scrub_write;
  logic [CLIENTS-1:0] read_q;
  logic             scrub_read_q;
  logic             scrub_check, scrub_corr;

  // The RAM writes a cycle late and has no read bypass, so a read of the
  // word written in the previous cycle waits one cycle.
  logic               last_we;
  logic [6:0]         last_waddr;
  logic [CLIENTS-1:0] eligible;

  always_comb begin
    for (int i = 0; i < CLIENTS; i++)
      eligible[i] = req[i] && (we[i] || !(last_we && addr[i] == last_waddr));

    gnt         = '0;
    scrub_read  = 1'b0;
    scrub_write = 1'b0;
    for (int i = CLIENTS - 1; i >= 0; i--)
      if (eligible[i]) begin
        gnt    = '0;
        gnt[i] = 1'b1;
      end
    if (eligible == '0) begin
      if (scrub_wb)
        scrub_write = 1'b1;
      else if (scrub_pending && !scrub_wait && !(last_we && scrub_addr == last_waddr))
        scrub_read  = 1'b1;
    end

    // the grant is one-hot, so the client fields are ORed
    ram_we    = scrub_write || (gnt & we) != '0;
    ram_re    = scrub_read || (gnt & ~we) != '0;
    ram_waddr = (gnt == '0) ? scrub_addr : '0;
    ram_wdata = (gnt == '0) ? scrub_data : '0;
    for (int i = 0; i < CLIENTS; i++) begin
      ram_waddr = ram_waddr | (addr[i] & {7{gnt[i]}});
      ram_wdata = ram_wdata | (wdata[i] & {WIDTH{gnt[i]}});
    end
    ram_raddr = ram_waddr;
  end

  // --------------------------------------------------------------------------
  // Read return and scrub sequencing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_we       <= 1'b0;
      last_waddr    <= '0;
      read_q        <= '0;
      scrub_read_q  <= 1'b0;
      scrub_check   <= 1'b0;
      scrub_corr    <= 1'b0;
      rvalid        <= '0;
      rdata         <= '0;
      scrub_pending <= 1'b0;
      scrub_wait    <= 1'b0;
      scrub_wb      <= 1'b0;
      scrub_dirty   <= 1'b0;
      scrub_addr    <= '0;
      scrub_data    <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      last_we      <= ram_we;
      last_waddr   <= ram_waddr;
      read_q       <= gnt & ~we;
      scrub_read_q <= scrub_read;
      rvalid       <= read_q;
      rdata        <= ram_rdata;

      ecc_corrected     <= (read_q != '0 || scrub_read_q) && ram_corr;
      ecc_uncorrectable <= (read_q != '0 || scrub_read_q) && ram_uncorr;

      if (scrub_tick) scrub_pending <= 1'b1;

      if (scrub_read) begin
        scrub_pending <= 1'b0;
        scrub_wait    <= 1'b1;
        scrub_dirty   <= 1'b0;
      end else if (ram_we && ram_waddr == scrub_addr && !scrub_write) begin
        scrub_dirty <= 1'b1;
      end

      // The write-back is decided one cycle after the read returns, to keep
      // the RAM output and its decoder off the scrub control. A client write
      // to the word since the read cancels the write-back.
      scrub_check <= scrub_read_q;
      if (scrub_read_q) begin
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
