// ============================================================================
// TRELLIS_IO.v — behavioural model of the ECP5 I/O buffer
// ============================================================================

`timescale 1ps / 1ps

// The Yosys cell library tests T against z, which Verilator takes as a
// tristate on T and rejects. This model must be read before that library,
// so that Verilator keeps it as the first declaration of the cell.
module TRELLIS_IO (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  parameter DIR = "INPUT";

  // T high turns the driver off
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
