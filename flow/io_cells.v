// ============================================================================
// io_cells.v — I/O buffer declarations read as black boxes
// ============================================================================
// synth_ecp5 maps these to TRELLIS_IO. Its own cell library declares them
// only as techmap rules, which the SystemVerilog frontend cannot see.

module BB (input I, input T, output O, inout B); endmodule
module IB (input I, output O); endmodule
module OB (input I, output O); endmodule
module OBZ (input I, input T, output O); endmodule
