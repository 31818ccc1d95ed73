// ============================================================================
// sram_dq_pad.sv — SRAM data pad with I/O-cell registers
// ============================================================================

module sram_dq_pad #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] out_data,
  input  logic             drive_next,
  output logic [WIDTH-1:0] in_data,
  inout  wire  [WIDTH-1:0] pad
);

  // output enable
  logic drive;
  always_ff @(posedge clk or posedge rst)
    if (rst) drive <= 1'b0;
    else     drive <= drive_next;

`ifdef SYNTHESIS
  // Both DDR halves carry the same bit, so the cells act as SDR registers
  // in the I/O logic. The enable stays a fabric flop, because the flow's
  // cell library declares no SDR I/O flop that could hold the T input.
  logic [WIDTH-1:0] out_q, pad_in, in_falling;
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ODDRX1F u_oddr (.D0(out_data[i]), .D1(out_data[i]), .SCLK(clk), .RST(rst), .Q(out_q[i]));
    BB      u_bb   (.I(out_q[i]), .T(!drive), .O(pad_in[i]), .B(pad[i]));
    IDDRX1F u_iddr (.D(pad_in[i]), .SCLK(clk), .RST(rst), .Q0(in_data[i]), .Q1(in_falling[i]));
  end
`else
  logic [WIDTH-1:0] out_q;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_q   <= '0;
      in_data <= '0;
    end else begin
      out_q   <= out_data;
      in_data <= pad;
    end
  assign pad = drive ? out_q : 'z;
`endif

endmodule
