// ============================================================================
// BB.v — behavioural model of the ECP5 bidirectional I/O buffer
// ============================================================================

`timescale 1ps / 1ps

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  // T high turns the driver off; O always follows the pad
  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
