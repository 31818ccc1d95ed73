// ============================================================================
// DELAYG.v — behavioural model of the ECP5 fixed input delay
// ============================================================================

`timescale 1ps / 1ps

module DELAYG (
  input  wire A,
  output reg  Z
);

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // 25 ps per tap in USER_DEFINED mode; the preset modes are modelled as no
  // delay, so a testbench centres the data on the clock itself
  localparam integer STEP = (DEL_MODE == "USER_DEFINED") ? 25 * DEL_VALUE : 0;

  initial Z = 1'b0;

  always @(A) Z <= #(STEP) A;

endmodule
