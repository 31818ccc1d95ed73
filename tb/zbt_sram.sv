// ============================================================================
// zbt_sram.sv — pipelined ZBT SRAM, 1M x 36, two-cycle latency
// ============================================================================

`timescale 1ns / 1ps

module zbt_sram #(
  parameter real T_CO   = 3.8,   // clock to data out (ns), assumed part figure
  parameter real T_OH   = 1.5,   // data out hold after the clock (ns)
  parameter real T_TO   = 4.0,   // FPGA output register to SRAM pin (ns)
  parameter real T_BACK = 0.5    // SRAM pin to FPGA pin (ns)
) (
  input  logic        clk,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        oe_n
);

  logic [35:0] mem [0:(1 << 20) - 1];

  // address and command pipeline
  logic        stage1_valid, stage1_write;
  logic [19:0] stage1_addr;
  logic        stage2_valid, stage2_write;
  logic [19:0] stage2_addr;

  logic [35:0] out_data;
  logic        out_enable;
  int          writes;
  int          reads;
  int          unwritten_reads;
  bit          written[int];

  assign dq = (out_enable && !oe_n) ? out_data : 36'hz;

  initial begin
    stage1_valid = 0;
    stage2_valid = 0;
    out_enable   = 0;
    writes       = 0;
    reads        = 0;
    unwritten_reads = 0;
  end

  always @(posedge clk) begin
    logic [35:0] bus;
    logic [19:0] read_addr;
    bit          read_now;

    bus = dq;

    // write data arrives two edges after its address
    if (stage2_valid && stage2_write) begin
      mem[stage2_addr] = bus;
      written[int'(stage2_addr)] = 1;
      writes++;
    end

    read_now  = stage1_valid && !stage1_write;
    read_addr = stage1_addr;

    stage2_valid = stage1_valid;
    stage2_write = stage1_write;
    stage2_addr  = stage1_addr;
    stage1_valid = !ce_n;
    stage1_write = !we_n;
    stage1_addr  = addr;

    // Read data is driven after the edge that follows its address. Address,
    // clock and write data reach the SRAM over matched paths, so they are
    // sampled here at the FPGA pins, and only the returning data is moved by
    // the whole board delay. Every edge schedules its own change with the
    // same offsets, so the changes land in edge order.
    if (read_now) begin
      reads++;
      if (!written.exists(int'(read_addr))) unwritten_reads++;
      fork
        drive_read(read_addr);
      join_none
    end else begin
      fork
        release_bus();
      join_none
    end
  end

  task automatic drive_read(input logic [19:0] address);
    logic [35:0] word;
    word = mem[address];
    #(T_TO + T_CO + T_BACK);
    out_data   = word;
    out_enable = 1;
  endtask

  task automatic release_bus();
    #(T_TO + T_OH + T_BACK);
    out_enable = 0;
  endtask

  // --------------------------------------------------------------------------
  // Backdoor for upsets and for finding records
  // --------------------------------------------------------------------------
  function automatic void flip(input int address, input logic [35:0] mask);
    mem[address] = mem[address] ^ mask;
  endfunction

  function automatic logic [35:0] peek(input int address);
    return mem[address];
  endfunction

endmodule
