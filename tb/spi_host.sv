// ============================================================================
// spi_host.sv — host SPI master, mode 0, with MISO timing check
// ============================================================================

`timescale 1ns / 1ps

module spi_host #(
  parameter real HALF_NS  = 40.0,   // 12.5 MHz SCK
  parameter real SETUP_NS = 5.0,    // host input setup before rising SCK, assumed
  parameter real HOLD_NS  = 2.0     // host input hold after rising SCK, assumed
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import tb_pkg::*;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  int  frames;
  int  timing_errors;
  bit  checking;
  real last_miso_change;
  real last_rise;


  initial begin
    sck              = 1'b0;
    cs_n             = 1'b1;
    mosi             = 1'b0;
    frames           = 0;
    timing_errors    = 0;
    checking         = 0;
    last_miso_change = 0.0;
    last_rise        = -1000.0;
  end

  // MISO must not move inside the host's sampling window
  always @(miso) begin
    if (checking && $realtime - last_rise < HOLD_NS) begin
      timing_errors++;
      tb_error($sformatf("SPI MISO changed %0.2f ns after rising SCK (hold %0.1f ns)",
                         $realtime - last_rise, HOLD_NS));
    end
    last_miso_change = $realtime;
  end

  real last_edge_ns;

  task automatic shift(input int count, input logic [31:0] out_bits, input bit sample,
                       output logic [31:0] in_bits);
    in_bits = 0;
    for (int i = count - 1; i >= 0; i--) begin
      mosi = out_bits[i];
      #(HALF_NS);
      sck = 1'b1;
      last_edge_ns = $realtime;
      if (sample) begin
        if ($realtime - last_miso_change < SETUP_NS) begin
          timing_errors++;
          tb_error($sformatf("SPI MISO changed %0.2f ns before rising SCK (setup %0.1f ns)",
                             $realtime - last_miso_change, SETUP_NS));
        end
        in_bits[i] = miso;
        last_rise  = $realtime;
        checking   = 1;
      end
      #(HALF_NS);
      sck = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames, performed one at a time by a single process
  // --------------------------------------------------------------------------
  localparam int FRAME_WRITE = 0, FRAME_READ = 1, FRAME_SHORT = 2;

  typedef struct {
    int          kind;
    logic [31:0] address;
    logic [31:0] value;
  } request_t;

  request_t    requests[$];
  int          issued;
  int          completed;
  logic [31:0] last_read;

  initial begin
    request_t    request;
    logic [31:0] unused;
    real         read_at;
    issued    = 0;
    completed = 0;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      cs_n = 1'b0;
      shift(8, {24'h0, request.kind == FRAME_READ ? CMD_READ : CMD_WRITE}, 0, unused);
      shift(32, request.address, 0, unused);
      case (request.kind)
        FRAME_WRITE: begin
          shift(32, request.value, 0, unused);
          host_log.push_back('{1'b1, request.address, request.value, last_edge_ns});
        end
        FRAME_READ: begin
          read_at = last_edge_ns;
          shift(8, 32'h0, 0, unused);
          shift(32, 32'h0, 1, last_read);
          checking = 0;
          host_log.push_back('{1'b0, request.address, last_read, read_at});
        end
        default: shift(31, request.value >> 1, 0, unused);
      endcase
      #(HALF_NS);
      cs_n = 1'b1;
      mosi = 1'b0;
      frames++;
      #(2.0 * HALF_NS);
      completed++;
    end
  end

  task automatic perform(input int kind, input logic [31:0] address, input logic [31:0] value,
                         output logic [31:0] result);
    int ticket;
    ticket = issued++;
    requests.push_back('{kind, address, value});
    wait (completed > ticket);
    result = last_read;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    perform(FRAME_WRITE, address, value, unused);
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value);
    perform(FRAME_READ, address, 32'h0, value);
  endtask

  // a frame one bit short, which the slave ignores
  task automatic short_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    perform(FRAME_SHORT, address, value, unused);
  endtask

  // --------------------------------------------------------------------------
  // Table window
  // --------------------------------------------------------------------------
  localparam logic [15:0] TBL_SEL    = 16'h0000;
  localparam logic [15:0] TBL_INDEX  = 16'h0004;
  localparam logic [15:0] TBL_CMD    = 16'h0008;
  localparam logic [15:0] TBL_STATUS = 16'h000C;
  localparam logic [15:0] TBL_DATA   = 16'h0100;

  task automatic table_wait(input logic [15:0] unit, output logic [31:0] status);
    for (int i = 0; i < 100; i++) begin
      reg_read({unit, TBL_STATUS}, status);
      if (!status[0]) return;
    end
    tb_error($sformatf("table window of unit 0x%04h stays busy", unit));
  endtask

  // the select is written only when it changes; a frame takes longer than
  // the 64-cycle spacing that the window keeps between table writes
  int selected[logic [15:0]];

  function automatic void forget_selects();
    selected.delete();
  endfunction

  task automatic table_write(input logic [15:0] unit, input int table_id, input int index,
                             input logic [31:0] words[$]);
    if (!selected.exists(unit) || selected[unit] != table_id) begin
      reg_write({unit, TBL_SEL}, 32'(table_id));
      selected[unit] = table_id;
    end
    reg_write({unit, TBL_INDEX}, 32'(index));
    foreach (words[k]) reg_write({unit, TBL_DATA + 16'(4 * k)}, words[k]);
    reg_write({unit, TBL_CMD}, 32'd1);
  endtask

  task automatic table_sync(input logic [15:0] unit);
    logic [31:0] status;
    table_wait(unit, status);
  endtask

  task automatic table_read(input logic [15:0] unit, input int table_id, input int index,
                            input int count, output logic [31:0] words[$],
                            output logic [31:0] status);
    logic [31:0] value;
    words.delete();
    reg_write({unit, TBL_SEL}, 32'(table_id));
    selected[unit] = table_id;
    reg_write({unit, TBL_INDEX}, 32'(index));
    reg_write({unit, TBL_CMD}, 32'd2);
    table_wait(unit, status);
    for (int k = 0; k < count; k++) begin
      reg_read({unit, TBL_DATA + 16'(4 * k)}, value);
      words.push_back(value);
    end
  endtask

endmodule
