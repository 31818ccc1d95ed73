// ============================================================================
// host.sv — SPI slave, register bus master and shell registers
// ============================================================================

module host #(
  parameter int VARIANT = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  output logic [31:0] core_time,
  output logic        scrub_tick,

  output logic [7:1]  reg_req,
  output logic        reg_we,
  output logic [3:0]  reg_index,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [7:1]  reg_ack,
  input  logic [31:0] reg_rdata [1:7],

  input  logic [3:0]  uplink_up,
  input  logic [3:0]  downlink_down,
  input  logic        punt_pending,
  input  logic        tx_locked,

  output logic [2:0]  domain_reset_start,
  input  logic [2:0]  domain_reset_busy
);

  import router_pkg::*;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  localparam int WRITE_BITS     = 72;
  localparam int READ_ADDR_BITS = 40;
  localparam int READ_BITS      = 80;
  localparam int BUS_TIMEOUT    = 32;

  // --------------------------------------------------------------------------
  // SPI pin sampling
  // --------------------------------------------------------------------------
  logic sck_sync, cs_n_sync, mosi_sync;
  logic sck_last;
  logic sck_rise, sck_fall;

  sync_bit #(.WIDTH(3), .INIT(1'b1)) u_spi_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   ({spi_sck, spi_cs_n, spi_mosi}),
    .q   ({sck_sync, cs_n_sync, mosi_sync})
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) sck_last <= 1'b0;
    else          sck_last <= sck_sync;

  assign sck_rise = !cs_n_sync && sck_sync && !sck_last;
  assign sck_fall = !cs_n_sync && !sck_sync && sck_last;

  // --------------------------------------------------------------------------
  // Frame receive
  // --------------------------------------------------------------------------
  logic [6:0]  bit_count;
  logic [71:0] shift_in;
  logic        frame_open;
  logic        read_issued;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      bit_count  <= '0;
      shift_in   <= '0;
      frame_open <= 1'b0;
    end else if (cs_n_sync) begin
      bit_count  <= '0;
      frame_open <= 1'b0;
    end else begin
      frame_open <= 1'b1;
      if (sck_rise) begin
        shift_in <= {shift_in[70:0], mosi_sync};
        if (bit_count != 7'h7F) bit_count <= bit_count + 7'd1;
      end
    end

  logic [31:0] frame_address;
  logic        write_ready, read_ready;

  // a write runs only when CS_N rises after exactly 72 bits
  assign write_ready = frame_open && cs_n_sync && bit_count == 7'(WRITE_BITS)
                    && shift_in[71:64] == CMD_WRITE;
  assign read_ready  = !cs_n_sync && !read_issued && bit_count == 7'(READ_ADDR_BITS)
                    && shift_in[39:32] == CMD_READ;
  assign frame_address = write_ready ? shift_in[63:32] : shift_in[31:0];

  // one register stage between the shift register and the decode
  logic        access_valid;
  logic        access_write;
  logic [31:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      read_issued  <= 1'b0;
    end else begin
      access_valid <= write_ready || read_ready;
      if (write_ready || read_ready) begin
        access_write <= write_ready;
        access_addr  <= frame_address;
        access_wdata <= shift_in[31:0];
      end
      if (cs_n_sync)       read_issued <= 1'b0;
      else if (read_ready) read_issued <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Register bus master
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {BUS_IDLE, BUS_WAIT, BUS_DONE} bus_state_t;

  bus_state_t  bus_state;
  logic [2:0]  bus_unit;
  logic [5:0]  bus_timer;
  logic [31:0] bus_rdata;
  logic        bus_start;
  logic        bus_write;
  logic [2:0]  start_unit;
  logic        start_known;
  logic        shell_access;
  logic [31:0] shell_rdata;

  // frames are at least 40 SPI bits apart, so the bus is always idle here
  assign bus_start = access_valid;
  assign bus_write = access_write;

  // unit decode, addr[31:16] = 0x00U0 + index
  always_comb begin
    start_unit  = access_addr[22:20];
    start_known = access_addr[31:23] == '0;
    unique case (access_addr[23:20])
      4'h0, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7:
        if (access_addr[19:16] != '0) start_known = 1'b0;
      4'h1, 4'h2:
        if (access_addr[19:18] != '0) start_known = 1'b0;
      default:
        start_known = 1'b0;
    endcase
  end

  assign shell_access = bus_start && start_known && start_unit == 3'd0;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      bus_state <= BUS_IDLE;
      bus_unit  <= '0;
      bus_timer <= '0;
      bus_rdata <= '0;
      reg_req   <= '0;
      reg_we    <= 1'b0;
      reg_index <= '0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= '0;
      unique case (bus_state)
        BUS_IDLE:
          if (bus_start) begin
            bus_unit  <= start_unit;
            bus_timer <= '0;
            reg_we    <= bus_write;
            reg_index <= access_addr[19:16];
            reg_addr  <= access_addr[15:0];
            reg_wdata <= access_wdata;
            if (!start_known) begin
              bus_rdata <= REG_UNKNOWN;
              bus_state <= BUS_DONE;
            end else if (start_unit == 3'd0) begin
              bus_rdata <= shell_rdata;
              bus_state <= BUS_DONE;
            end else begin
              reg_req[start_unit] <= 1'b1;
              bus_state           <= BUS_WAIT;
            end
          end

        BUS_WAIT:
          if (reg_ack[bus_unit]) begin
            bus_rdata <= reg_rdata[bus_unit];
            bus_state <= BUS_DONE;
          end else if (bus_timer == 6'(BUS_TIMEOUT - 1)) begin
            bus_rdata <= REG_UNKNOWN;
            bus_state <= BUS_DONE;
          end else begin
            bus_timer <= bus_timer + 6'd1;
          end

        default:
          bus_state <= BUS_IDLE;
      endcase
    end

  // --------------------------------------------------------------------------
  // Read data out
  // --------------------------------------------------------------------------
  logic [31:0] shift_out;
  logic        miso_bit;
  logic        data_phase;

  assign data_phase = bit_count >= 7'(READ_ADDR_BITS + 8) && bit_count < 7'(READ_BITS);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      shift_out <= '0;
      miso_bit  <= 1'b0;
    end else if (cs_n_sync) begin
      miso_bit  <= 1'b0;
    end else begin
      if (bus_state == BUS_DONE && read_issued) shift_out <= bus_rdata;
      if (sck_fall && data_phase) begin
        miso_bit  <= shift_out[31];
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end

  // The next bit bypasses the output flop on the falling edge itself. This
  // saves one core cycle of MISO delay, which is the host's setup margin.
  assign spi_miso = (sck_fall && data_phase) ? shift_out[31] : miso_bit;

  // --------------------------------------------------------------------------
  // Shell registers
  // --------------------------------------------------------------------------
  localparam logic [15:0] SHELL_ID           = 16'h0000;
  localparam logic [15:0] SHELL_VARIANT      = 16'h0004;
  localparam logic [15:0] SHELL_CONTROL      = 16'h0008;
  localparam logic [15:0] SHELL_IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] SHELL_IRQ_MASK     = 16'h0010;
  localparam logic [15:0] SHELL_SCRUB_PERIOD = 16'h0014;
  localparam logic [15:0] SHELL_PORT_STATUS  = 16'h0018;
  localparam logic [15:0] SHELL_CORE_TIME    = 16'h001C;
  localparam logic [15:0] SHELL_SCRATCH      = 16'h0020;

  logic [8:1]  irq_events;
  logic [8:0]  irq_status;
  logic [8:0]  irq_mask;
  logic [31:0] scrub_period;
  logic [31:0] scratch;
  logic [3:0]  uplink_last;
  logic [3:0]  downlink_last;
  logic        shell_write;
  logic [15:0] shell_offset;

  assign shell_write  = shell_access && bus_write;
  assign shell_offset = access_addr[15:0];

  always_comb begin
    unique case (shell_offset)
      SHELL_ID:           shell_rdata = ROUTER_ID;
      SHELL_VARIANT:      shell_rdata = 32'(VARIANT);
      SHELL_CONTROL:      shell_rdata = {29'd0, domain_reset_busy};
      SHELL_IRQ_STATUS:   shell_rdata = {23'd0, irq_status};
      SHELL_IRQ_MASK:     shell_rdata = {23'd0, irq_mask};
      SHELL_SCRUB_PERIOD: shell_rdata = scrub_period;
      SHELL_PORT_STATUS:  shell_rdata = {23'd0, tx_locked, ~downlink_down, uplink_up};
      SHELL_CORE_TIME:    shell_rdata = core_time;
      SHELL_SCRATCH:      shell_rdata = scratch;
      default:            shell_rdata = REG_UNKNOWN;
    endcase
  end

  // port state changes
  assign irq_events = {downlink_down ^ downlink_last, uplink_up ^ uplink_last};

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      irq_status    <= '0;
      irq_mask      <= '0;
      scrub_period  <= 32'd1024;
      scratch       <= '0;
      uplink_last   <= '0;
      downlink_last <= '1;
    end else begin
      uplink_last   <= uplink_up;
      downlink_last <= downlink_down;
      irq_status    <= {irq_status[8:1] | irq_events[8:1], punt_pending};
      if (shell_write) begin
        unique case (shell_offset)
          SHELL_IRQ_STATUS:   irq_status[8:1] <= (irq_status[8:1] & ~access_wdata[8:1]) | irq_events[8:1];
          SHELL_IRQ_MASK:     irq_mask        <= access_wdata[8:0];
          SHELL_SCRUB_PERIOD: scrub_period    <= access_wdata;
          SHELL_SCRATCH:      scratch         <= access_wdata;
          default: ;
        endcase
      end
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) irq_n <= 1'b1;
    else          irq_n <= !(|(irq_status & irq_mask));

  // --------------------------------------------------------------------------
  // Domain reset requests
  // --------------------------------------------------------------------------
  assign domain_reset_start = (shell_write && shell_offset == SHELL_CONTROL) ? access_wdata[2:0] : 3'b000;

  // --------------------------------------------------------------------------
  // Time base and scrub tick
  // --------------------------------------------------------------------------
  logic [31:0] scrub_count;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) core_time <= '0;
    else          core_time <= core_time + 32'd1;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      scrub_count <= 32'd1023;
      scrub_tick  <= 1'b0;
    end else if (scrub_period == '0) begin
      scrub_count <= '0;
      scrub_tick  <= 1'b0;
    end else if (shell_write && shell_offset == SHELL_SCRUB_PERIOD) begin
      scrub_count <= access_wdata - 32'd1;
      scrub_tick  <= 1'b0;
    end else if (scrub_count == '0) begin
      scrub_count <= scrub_period - 32'd1;
      scrub_tick  <= 1'b1;
    end else begin
      scrub_count <= scrub_count - 32'd1;
      scrub_tick  <= 1'b0;
    end

endmodule
