// ============================================================================
// qm_fifo.sv — small synchronous show-ahead FIFO
// ============================================================================

module qm_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 16,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR_W-1:0] wr_ptr, rd_ptr;
  logic [ADDR_W:0]   level;

  assign full     = level == (ADDR_W + 1)'(DEPTH);
  assign empty    = level == '0;
  assign pop_data = storage[rd_ptr];

  always_ff @(posedge clk)
    if (push && !full) storage[wr_ptr] <= push_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      level  <= '0;
    end else if (flush) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      level  <= '0;
    end else begin
      if (push && !full)  wr_ptr <= wr_ptr + 1'b1;
      if (pop && !empty)  rd_ptr <= rd_ptr + 1'b1;
      level <= level + (ADDR_W + 1)'(push && !full) - (ADDR_W + 1)'(pop && !empty);
    end

endmodule
