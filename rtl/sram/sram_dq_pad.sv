// ============================================================================
// sram_dq_pad.sv — SRAM data pad with I/O-cell registers
// ============================================================================

module sram_dq_pad #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rst,
  input  logic [WIDTH-1:0] out_data,
  input  logic [WIDTH-1:0] release_next,
  output logic [WIDTH-1:0] in_data,
  inout  wire  [WIDTH-1:0] pad
);

  // Each pin takes the reset and release flag of its own pin group.
`ifdef SYNTHESIS
  // Each pin has its own release flop, so that nextpnr can pack it as the
  // tristate register of that pin's I/O logic. The flop holds the buffer's T
  // input directly (1 releases the pin), so it is preset by the reset and
  // takes the release flag from the fabric without an inverter.
  logic [WIDTH-1:0] out_q, release_q, pad_in;
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    OFS1P3BX u_release (.PD(rst[i]), .D(release_next[i]), .SP(1'b1), .SCLK(clk), .Q(release_q[i]));
    OFS1P3DX u_out     (.CD(rst[i]), .D(out_data[i]), .SP(1'b1), .SCLK(clk), .Q(out_q[i]));
    BB       u_bb      (.I(out_q[i]), .T(release_q[i]), .O(pad_in[i]), .B(pad[i]));
    IFS1P3DX u_in      (.CD(rst[i]), .D(pad_in[i]), .SP(1'b1), .SCLK(clk), .Q(in_data[i]));
  end
`else
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic release_q, out_q, in_q;
    always_ff @(posedge clk or posedge rst[i])
      if (rst[i]) begin
        release_q <= 1'b1;
        out_q     <= 1'b0;
        in_q      <= 1'b0;
      end else begin
        release_q <= release_next[i];
        out_q     <= out_data[i];
        in_q      <= pad[i];
      end
    assign pad[i]     = release_q ? 1'bz : out_q;
    assign in_data[i] = in_q;
  end
`endif

endmodule
