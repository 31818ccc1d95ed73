// ============================================================================
// ODDRX2F.v — behavioural model of the ECP5 x2 output DDR cell
// ============================================================================

`timescale 1ps / 1ps

module ODDRX2F (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  parameter GSR = "ENABLED";

  // SCLK rises with ECLK, D0 leaves first and D3 last
  reg [3:1] word;
  reg       held;

  initial begin
    Q    = 1'b0;
    held = 1'b1;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) held <= 1'b1;
    else     held <= 1'b0;

  always @(posedge SCLK) begin
    word <= held ? 3'b000 : {D3, D2, D1};
    Q    <= held ? 1'b0 : D0;
    @(negedge ECLK) Q <= word[1];
    @(posedge ECLK) Q <= word[2];
    @(negedge ECLK) Q <= word[3];
  end

endmodule
