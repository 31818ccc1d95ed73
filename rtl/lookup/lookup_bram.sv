// ============================================================================
// lookup_bram.sv — block RAM columns with registered outputs
// ============================================================================

module lookup_bram #(
  parameter int DEPTH  = 2048,
  parameter int WIDTH  = 392,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data,
  input  logic              read_port_write,
  input  logic [WIDTH-1:0]  read_port_data
);

  // Read data appears two cycles after the address, from the block's own
  // output register. A read of a word in the cycle it is written returns
  // undefined data, and the caller never uses such a read. The read port
  // can also write, in a cycle without a read, so that two words change in
  // one cycle; only the 9-bit and 18-bit forms offer this.
`ifdef SYNTHESIS
  localparam int COLUMN = (DEPTH > 2048) ? 4 : (DEPTH > 1024) ? 9 : (DEPTH > 512) ? 18 : 36;
  localparam int BLOCKS = (WIDTH + COLUMN - 1) / COLUMN;
  localparam int LOW    = 14 - ADDR_W;

  logic [BLOCKS*COLUMN-1:0] write_wide;
  logic [BLOCKS*COLUMN-1:0] pair_wide;
  logic [BLOCKS*COLUMN-1:0] read_wide;
  logic [13:0]              write_port;
  logic [13:0]              read_port;

  assign write_wide = (BLOCKS * COLUMN)'(write_data);
  assign pair_wide  = (BLOCKS * COLUMN)'(read_port_data);
  assign read_data  = read_wide[WIDTH-1:0];

  if (COLUMN != 36) begin : g_narrow
    // 4,096 x 4, 2,048 x 9 or 1,024 x 18: port A reads, port B writes, and
    // the two lowest address bits of an 18-bit port are its byte enables
    assign read_port  = {read_address, (COLUMN == 18) ? LOW'(4'b0011) : LOW'(0)};
    assign write_port = {write_address, (COLUMN == 18) ? LOW'(4'b0011) : LOW'(0)};

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic [17:0] data_in;
      logic [17:0] pair_in;
      logic [17:0] data_out;

      assign data_in = 18'(write_wide[COLUMN*b +: COLUMN]);
      assign pair_in = 18'(pair_wide[COLUMN*b +: COLUMN]);

      DP16KD #(
        .DATA_WIDTH_A (COLUMN),
        .DATA_WIDTH_B (COLUMN),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("NOREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
      ) u_block (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (read_port_write), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA13 (read_port[13]), .ADA12 (read_port[12]), .ADA11 (read_port[11]), .ADA10 (read_port[10]),
        .ADA9  (read_port[9]),  .ADA8  (read_port[8]),  .ADA7  (read_port[7]),  .ADA6  (read_port[6]),
        .ADA5  (read_port[5]),  .ADA4  (read_port[4]),  .ADA3  (read_port[3]),  .ADA2  (read_port[2]),
        .ADA1  (read_port[1]),  .ADA0  (read_port[0]),
        .DIA17 (pair_in[17]), .DIA16 (pair_in[16]), .DIA15 (pair_in[15]), .DIA14 (pair_in[14]),
        .DIA13 (pair_in[13]), .DIA12 (pair_in[12]), .DIA11 (pair_in[11]), .DIA10 (pair_in[10]),
        .DIA9  (pair_in[9]),  .DIA8  (pair_in[8]),  .DIA7  (pair_in[7]),  .DIA6  (pair_in[6]),
        .DIA5  (pair_in[5]),  .DIA4  (pair_in[4]),  .DIA3  (pair_in[3]),  .DIA2  (pair_in[2]),
        .DIA1  (pair_in[1]),  .DIA0  (pair_in[0]),
        .DOA17 (data_out[17]), .DOA16 (data_out[16]), .DOA15 (data_out[15]), .DOA14 (data_out[14]),
        .DOA13 (data_out[13]), .DOA12 (data_out[12]), .DOA11 (data_out[11]), .DOA10 (data_out[10]),
        .DOA9  (data_out[9]),  .DOA8  (data_out[8]),  .DOA7  (data_out[7]),  .DOA6  (data_out[6]),
        .DOA5  (data_out[5]),  .DOA4  (data_out[4]),  .DOA3  (data_out[3]),  .DOA2  (data_out[2]),
        .DOA1  (data_out[1]),  .DOA0  (data_out[0]),

        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (write_enable), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB13 (write_port[13]), .ADB12 (write_port[12]), .ADB11 (write_port[11]), .ADB10 (write_port[10]),
        .ADB9  (write_port[9]),  .ADB8  (write_port[8]),  .ADB7  (write_port[7]),  .ADB6  (write_port[6]),
        .ADB5  (write_port[5]),  .ADB4  (write_port[4]),  .ADB3  (write_port[3]),  .ADB2  (write_port[2]),
        .ADB1  (write_port[1]),  .ADB0  (write_port[0]),
        .DIB17 (data_in[17]), .DIB16 (data_in[16]), .DIB15 (data_in[15]), .DIB14 (data_in[14]),
        .DIB13 (data_in[13]), .DIB12 (data_in[12]), .DIB11 (data_in[11]), .DIB10 (data_in[10]),
        .DIB9  (data_in[9]),  .DIB8  (data_in[8]),  .DIB7  (data_in[7]),  .DIB6  (data_in[6]),
        .DIB5  (data_in[5]),  .DIB4  (data_in[4]),  .DIB3  (data_in[3]),  .DIB2  (data_in[2]),
        .DIB1  (data_in[1]),  .DIB0  (data_in[0]),
        .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (), .DOB9 (),
        .DOB8  (), .DOB7  (), .DOB6  (), .DOB5  (), .DOB4  (), .DOB3  (), .DOB2  (), .DOB1  (), .DOB0 ()
      );

      assign read_wide[COLUMN*b +: COLUMN] = data_out[COLUMN-1:0];
    end

  end else begin : g_wide
    // 512 x 36: port A writes all four bytes, port B reads
    assign write_port = {write_address, LOW'(4'b1111)};
    assign read_port  = {read_address, LOW'(0)};

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic [35:0] data_in;
      logic [35:0] data_out;

      assign data_in = write_wide[36*b +: 36];

      // both halves of a 36-bit read leave through the output register
      DP16KD #(
        .DATA_WIDTH_A (36),
        .DATA_WIDTH_B (36),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .WRITEMODE_A  ("NORMAL"),
        .WRITEMODE_B  ("NORMAL"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
      ) u_block (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA13 (write_port[13]), .ADA12 (write_port[12]), .ADA11 (write_port[11]), .ADA10 (write_port[10]),
        .ADA9  (write_port[9]),  .ADA8  (write_port[8]),  .ADA7  (write_port[7]),  .ADA6  (write_port[6]),
        .ADA5  (write_port[5]),  .ADA4  (write_port[4]),  .ADA3  (write_port[3]),  .ADA2  (write_port[2]),
        .ADA1  (write_port[1]),  .ADA0  (write_port[0]),
        .DIA17 (data_in[17]), .DIA16 (data_in[16]), .DIA15 (data_in[15]), .DIA14 (data_in[14]),
        .DIA13 (data_in[13]), .DIA12 (data_in[12]), .DIA11 (data_in[11]), .DIA10 (data_in[10]),
        .DIA9  (data_in[9]),  .DIA8  (data_in[8]),  .DIA7  (data_in[7]),  .DIA6  (data_in[6]),
        .DIA5  (data_in[5]),  .DIA4  (data_in[4]),  .DIA3  (data_in[3]),  .DIA2  (data_in[2]),
        .DIA1  (data_in[1]),  .DIA0  (data_in[0]),
        .DOA17 (data_out[17]), .DOA16 (data_out[16]), .DOA15 (data_out[15]), .DOA14 (data_out[14]),
        .DOA13 (data_out[13]), .DOA12 (data_out[12]), .DOA11 (data_out[11]), .DOA10 (data_out[10]),
        .DOA9  (data_out[9]),  .DOA8  (data_out[8]),  .DOA7  (data_out[7]),  .DOA6  (data_out[6]),
        .DOA5  (data_out[5]),  .DOA4  (data_out[4]),  .DOA3  (data_out[3]),  .DOA2  (data_out[2]),
        .DOA1  (data_out[1]),  .DOA0  (data_out[0]),

        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB13 (read_port[13]), .ADB12 (read_port[12]), .ADB11 (read_port[11]), .ADB10 (read_port[10]),
        .ADB9  (read_port[9]),  .ADB8  (read_port[8]),  .ADB7  (read_port[7]),  .ADB6  (read_port[6]),
        .ADB5  (read_port[5]),  .ADB4  (read_port[4]),  .ADB3  (read_port[3]),  .ADB2  (read_port[2]),
        .ADB1  (read_port[1]),  .ADB0  (read_port[0]),
        .DIB17 (data_in[35]), .DIB16 (data_in[34]), .DIB15 (data_in[33]), .DIB14 (data_in[32]),
        .DIB13 (data_in[31]), .DIB12 (data_in[30]), .DIB11 (data_in[29]), .DIB10 (data_in[28]),
        .DIB9  (data_in[27]), .DIB8  (data_in[26]), .DIB7  (data_in[25]), .DIB6  (data_in[24]),
        .DIB5  (data_in[23]), .DIB4  (data_in[22]), .DIB3  (data_in[21]), .DIB2  (data_in[20]),
        .DIB1  (data_in[19]), .DIB0  (data_in[18]),
        .DOB17 (data_out[35]), .DOB16 (data_out[34]), .DOB15 (data_out[33]), .DOB14 (data_out[32]),
        .DOB13 (data_out[31]), .DOB12 (data_out[30]), .DOB11 (data_out[29]), .DOB10 (data_out[28]),
        .DOB9  (data_out[27]), .DOB8  (data_out[26]), .DOB7  (data_out[25]), .DOB6  (data_out[24]),
        .DOB5  (data_out[23]), .DOB4  (data_out[22]), .DOB3  (data_out[21]), .DOB2  (data_out[20]),
        .DOB1  (data_out[19]), .DOB0  (data_out[18])
      );

      assign read_wide[36*b +: 36] = data_out;
    end
  end

`else
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_out;

  always_ff @(posedge clk) begin
    if (write_enable)    memory[write_address] <= write_data;
    if (read_port_write) memory[read_address]  <= read_port_data;
    array_out <= memory[read_address];
    read_data <= array_out;
  end
`endif

endmodule
