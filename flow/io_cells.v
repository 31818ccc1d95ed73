// ============================================================================
// io_cells.v — I/O buffer and I/O register declarations
// ============================================================================
// synth_ecp5 maps these to TRELLIS_IO and to TRELLIS_FF marked for the I/O
// logic. Its own cell library declares them only as techmap rules, which the
// SystemVerilog frontend cannot see. Each body stays empty, because the
// frontend keeps only empty modules as black boxes, so GSR keeps its default.

module BB (input I, input T, output O, inout B); endmodule
module IB (input I, output O); endmodule
module OB (input I, output O); endmodule
module OBZ (input I, input T, output O); endmodule

module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q); endmodule
module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q); endmodule
module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q); endmodule
