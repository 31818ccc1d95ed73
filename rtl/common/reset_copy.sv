// ============================================================================
// reset_copy.sv — kept register copy of a reset
// ============================================================================

module reset_copy (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // Kept, because synthesis would otherwise merge copies that share their
  // inputs into one. A register without keep that has the same inputs is
  // still merged into a copy, so such a copy must load a next value of its
  // own.
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) q <= 1'b1;
    else     q <= d;

endmodule
