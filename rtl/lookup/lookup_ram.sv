// ============================================================================
// lookup_ram.sv — block RAM with one or two read ports
// ============================================================================

module lookup_ram #(
  parameter int DEPTH      = 2048,
  parameter int WIDTH      = 39,
  parameter int READ_PORTS = 1,
  parameter int BANKS      = 1,
  parameter bit ASYNC_READ = 0,
  parameter int ADDR_W     = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic [ADDR_W-1:0] read_address [READ_PORTS],
  output logic [WIDTH-1:0]  read_data    [READ_PORTS]
);

  // The caller keeps reads off a word in the cycle it is written, or replaces
  // the data read, so every array is marked to need no collision bypass.
  if (BANKS > 1) begin : g_banked
    // Each bank's output is registered before the bank multiplexer, because
    // the block's clock-to-out leaves too little of the cycle for a 16-way
    // select. Reads take one cycle more than in the other forms.
    localparam int BANK_W = $clog2(BANKS);
    localparam int WORD_W = ADDR_W - BANK_W;

    logic [BANKS-1:0][WIDTH-1:0] bank_hold;
    logic [BANK_W-1:0]           bank_select [2];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      (* no_rw_check *) logic [WIDTH-1:0] bank_memory [DEPTH / BANKS];
      logic [WIDTH-1:0] bank_data;

      always_ff @(posedge clk) begin
        if (write_enable && write_address[ADDR_W-1:WORD_W] == BANK_W'(b))
          bank_memory[write_address[WORD_W-1:0]] <= write_data;
      end

      always_ff @(posedge clk) bank_data <= bank_memory[read_address[0][WORD_W-1:0]];
      always_ff @(posedge clk) bank_hold[b] <= bank_data;
    end

    always_ff @(posedge clk) begin
      bank_select[0] <= read_address[0][ADDR_W-1:WORD_W];
      bank_select[1] <= bank_select[0];
    end

    assign read_data[0] = bank_hold[bank_select[1]];

  end else if (ASYNC_READ) begin : g_async
    // LUT RAM read without a register, for a caller that registers the
    // syndrome instead. A read in the cycle of a write returns the old word.
    (* no_rw_check, ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= write_data;
    end

    for (genvar p = 0; p < READ_PORTS; p++) begin : g_port
      assign read_data[p] = memory[read_address[p]];
    end

  end else if (READ_PORTS == 1 && DEPTH <= 64) begin : g_simple
    // Small tables are held in LUT RAM, which Yosys would otherwise put in
    // a block from 64 words up. A block read here would feed the decoder
    // straight from its clock-to-out.
    (* no_rw_check, ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= write_data;
    end

    always_ff @(posedge clk) read_data[0] <= memory[read_address[0]];

  end else if (READ_PORTS == 1) begin : g_block
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= write_data;
    end

    always_ff @(posedge clk) read_data[0] <= memory[read_address[0]];

  end else begin : g_dual
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];
    // port A shares its address between the write and the first read,
    // so the array maps onto one true dual-port block
    logic [ADDR_W-1:0] address_a;
    assign address_a = write_enable ? write_address : read_address[0];

    always_ff @(posedge clk) begin
      if (write_enable) memory[address_a] <= write_data;
      read_data[0] <= memory[address_a];
    end

    always_ff @(posedge clk) read_data[1] <= memory[read_address[1]];
  end

endmodule
