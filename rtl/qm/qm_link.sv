// ============================================================================
// qm_link.sv — page link table and free chain
// ============================================================================

module qm_link #(
  parameter int QUEUES = 128
) (
  input  logic        clk,
  input  logic        rst,

  // initialization
  input  logic        init_start,
  output logic        init_busy,

  // page allocation, 0 = packer, 1 = flush
  input  logic [1:0]  alloc_req,
  output logic [1:0]  alloc_gnt,
  output logic [13:0] alloc_page,

  // packer link write
  input  logic        set_req,
  input  logic [13:0] set_page,
  input  logic [13:0] set_next,
  output logic        set_gnt,

  // single page return from the dequeue engine
  input  logic        free_req,
  input  logic [13:0] free_page,
  output logic        free_gnt,

  // whole chain return from a flush
  input  logic        splice_req,
  input  logic [13:0] splice_head,
  input  logic [13:0] splice_tail,
  input  logic [14:0] splice_pages,
  output logic        splice_gnt,

  // next page lookup for the dequeue engine
  input  logic        next_req,
  input  logic [13:0] next_page,
  output logic        next_gnt,
  output logic        next_done,
  output logic [13:0] next_value,
  output logic        next_error,

  // host read
  input  logic        host_req,
  input  logic [13:0] host_page,
  output logic        host_done,
  output logic [13:0] host_value,
  output logic        host_error,
  output logic        host_corrected,

  input  logic        scrub_tick,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic [14:0] free_count
);

  localparam int PAGES = router_pkg::PAGES;

  // --------------------------------------------------------------------------
  // Link RAM
  // --------------------------------------------------------------------------
  logic        ram_we;
  logic [13:0] ram_waddr, ram_wdata;
  logic [13:0] ram_raddr;
  logic [13:0] ram_rdata;
  logic        ram_corr, ram_uncorr;

  qm_ecc_ram #(.WIDTH(14), .DEPTH(PAGES), .READ_REG(1'b1)) u_ram (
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
  // Free chain registers
  // --------------------------------------------------------------------------
  logic [13:0] head, tail, next;
  logic        next_valid;
  logic [14:0] count;
  logic        init_run;
  logic [13:0] init_page;

  assign init_busy  = init_run;
  assign free_count = count;
  assign alloc_page = head;

  // --------------------------------------------------------------------------
  // Write-class arbitration, one chain operation per cycle
  // --------------------------------------------------------------------------
  logic        scrub_wb_req;
  logic        scrub_wb_gnt;
  logic [13:0] scrub_addr;
  logic [13:0] scrub_data;
  logic        alloc_ok;

  // count compares as plain reductions, to keep carry chains off the grants
  logic count_zero, count_one, count_many;
  assign count_zero = count == '0;
  assign count_many = count[14:1] != '0;
  assign count_one  = !count_many && count[0];

  assign alloc_ok = count_one || (count_many && next_valid);

  logic refill_pending;

  always_comb begin
    alloc_gnt  = '0;
    set_gnt    = 1'b0;
    free_gnt   = 1'b0;
    splice_gnt = 1'b0;
    scrub_wb_gnt = 1'b0;
    ram_we     = 1'b0;
    ram_waddr  = tail;
    ram_wdata  = '0;
    if (init_run) begin
      ram_we    = 1'b1;
      ram_waddr = init_page;
      ram_wdata = init_page + 14'd1;
    end else if (splice_req) begin
      splice_gnt = 1'b1;
      ram_we     = !count_zero;
      ram_wdata  = splice_head;
    end else if (free_req) begin
      free_gnt   = 1'b1;
      ram_we     = !count_zero;
      ram_wdata  = free_page;
    end else if (alloc_req[1] && alloc_ok && !refill_pending) begin
      alloc_gnt[1] = 1'b1;
    end else if (alloc_req[0] && alloc_ok && !refill_pending) begin
      alloc_gnt[0] = 1'b1;
    end else if (set_req) begin
      set_gnt   = 1'b1;
      ram_we    = 1'b1;
      ram_waddr = set_page;
      ram_wdata = set_next;
    end else if (scrub_wb_req) begin
      scrub_wb_gnt = 1'b1;
      ram_we    = 1'b1;
      ram_waddr = scrub_addr;
      ram_wdata = scrub_data;
    end
  end

  // A write to the word under scrub is found by comparing each write source
  // with the scrub address apart from the arbitration, so the compare does
  // not wait for the write address mux.
  logic set_write, scrub_write, chain_write;
  assign chain_write = !init_run && (splice_req || free_req) && !count_zero;
  assign set_write   = set_gnt;
  assign scrub_write = scrub_wb_gnt;

  function automatic logic write_hits(input logic [13:0] address);
    write_hits = (init_run && init_page == address) || (chain_write && tail == address)
              || (set_write && set_page == address) || (scrub_write && scrub_addr == address);
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (write_hits(scrub_addr) != (ram_we && ram_waddr == scrub_addr)
        || write_hits(scrub_next) != (ram_we && ram_waddr == scrub_next))
      $error("qm_link: scrub write compare differs from the write port");
`endif

  // --------------------------------------------------------------------------
  // Chain state
  // --------------------------------------------------------------------------
  logic        refill_done;
  logic [13:0] refill_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head       <= '0;
      tail       <= '0;
      next       <= '0;
      next_valid <= 1'b0;
      count      <= '0;
      init_run   <= 1'b0;
      init_page  <= '0;
    end else if (init_start) begin
      init_run   <= 1'b1;
      init_page  <= 14'(QUEUES);
      head       <= 14'(QUEUES);
      tail       <= 14'(PAGES - 1);
      next       <= 14'(QUEUES + 1);
      next_valid <= 1'b1;
      count      <= 15'(PAGES - QUEUES);
    end else if (init_run) begin
      init_page <= init_page + 14'd1;
      if (init_page == 14'(PAGES - 1)) init_run <= 1'b0;
    end else begin
      if (refill_done) begin
        next       <= refill_value;
        next_valid <= 1'b1;
      end

      if (splice_gnt) begin
        if (count_zero) begin
          head       <= splice_head;
          next_valid <= 1'b0;
        end else if (count_one) begin
          next       <= splice_head;
          next_valid <= 1'b1;
        end
        tail  <= splice_tail;
        count <= count + splice_pages;
      end else if (free_req) begin
        if (count_zero) begin
          head       <= free_page;
          next_valid <= 1'b0;
        end else if (count_one) begin
          next       <= free_page;
          next_valid <= 1'b1;
        end
        tail  <= free_page;
        count <= count + 15'd1;
      end else if (alloc_gnt != '0) begin
        head       <= next;
        next_valid <= 1'b0;
        count      <= count - 15'd1;
      end
    end

  // --------------------------------------------------------------------------
  // Read port: refill, reader lookups, scrub, host
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {RD_NONE, RD_REFILL, RD_NEXT, RD_SCRUB, RD_HOST} rd_kind_t;

  rd_kind_t    rd_kind, rd_kind_q, rd_kind_q2;
  logic        scrub_pending, scrub_read_q;
  logic [13:0] scrub_next;
  logic        host_pending;
  logic [13:0] host_page_q;

  always_comb begin
    rd_kind   = RD_NONE;
    ram_raddr = head;
    next_gnt  = 1'b0;
    if (init_run || init_start) begin
      rd_kind = RD_NONE;
    end else if (count_many && !next_valid && !refill_pending) begin
      rd_kind   = RD_REFILL;
      ram_raddr = head;
    end else if (next_req) begin
      rd_kind   = RD_NEXT;
      next_gnt  = 1'b1;
      ram_raddr = next_page;
    end else if (scrub_pending && !scrub_wb_req && !scrub_read_q) begin
      rd_kind   = RD_SCRUB;
      ram_raddr = scrub_next;
    end else if (host_pending) begin
      rd_kind   = RD_HOST;
      ram_raddr = host_page_q;
    end
  end

  // host value, zero between returns
  always_ff @(posedge clk)
    if (rd_kind_q2 == RD_HOST) host_value <= ram_rdata;
    else                       host_value <= '0;

  // A refill that meets an allocation would return a stale link, so
  // allocation waits for the two cycles of the refill read.
  assign refill_pending = rd_kind_q == RD_REFILL || rd_kind_q2 == RD_REFILL;
  assign refill_done    = rd_kind_q2 == RD_REFILL;
  assign refill_value   = ram_rdata;

  logic scrub_dirty;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_kind_q     <= RD_NONE;
      rd_kind_q2    <= RD_NONE;
      scrub_pending <= 1'b0;
      scrub_read_q  <= 1'b0;
      scrub_next    <= '0;
      scrub_addr    <= '0;
      scrub_data    <= '0;
      scrub_wb_req  <= 1'b0;
      scrub_dirty   <= 1'b0;
      host_pending  <= 1'b0;
      host_page_q   <= '0;
      next_done     <= 1'b0;
      next_value    <= '0;
      next_error    <= 1'b0;
      host_done     <= 1'b0;
      host_error    <= 1'b0;
      host_corrected <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      rd_kind_q    <= rd_kind;
      rd_kind_q2   <= rd_kind_q;

      if (scrub_tick) scrub_pending <= 1'b1;
      if (host_req) begin
        host_pending <= 1'b1;
        host_page_q  <= host_page;
      end

      next_done         <= 1'b0;
      host_done         <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;

      if (rd_kind == RD_SCRUB) begin
        scrub_pending <= 1'b0;
        scrub_read_q  <= 1'b1;
        scrub_addr    <= scrub_next;
        scrub_dirty   <= write_hits(scrub_next);
      end else if (write_hits(scrub_addr)) begin
        scrub_dirty <= 1'b1;
      end
      if (rd_kind == RD_HOST) host_pending <= 1'b0;

      case (rd_kind_q2)
        RD_NEXT: begin
          next_done  <= 1'b1;
          next_value <= ram_rdata;
          next_error <= ram_uncorr;
        end
        RD_SCRUB: begin
          scrub_read_q <= 1'b0;
          scrub_next   <= scrub_next + 14'd1;
          scrub_data   <= ram_rdata;
          scrub_wb_req <= ram_corr && !scrub_dirty && !write_hits(scrub_addr);
        end
        RD_HOST: begin
          host_done  <= 1'b1;
          host_error <= ram_uncorr;
          host_corrected <= ram_corr;
        end
        default: ;
      endcase

      // the error counters hold the scrub's findings only
      if (rd_kind_q2 == RD_SCRUB) begin
        ecc_corrected     <= ram_corr;
        ecc_uncorrectable <= ram_uncorr;
      end

      // a newer write to the same word cancels the write-back
      if (scrub_wb_req && (scrub_wb_gnt || write_hits(scrub_addr)))
        scrub_wb_req <= 1'b0;
    end

endmodule
