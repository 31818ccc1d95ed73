// ============================================================================
// sram_stage.sv — kept route register of an SRAM pad slice
// ============================================================================

module sram_stage #(
  parameter int               WIDTH       = 1,
  parameter bit               USE_RESET   = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Kept, because synthesis would otherwise merge the equal stages of
  // different slices into one register chain.
  if (USE_RESET) begin : g_reset
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) q <= RESET_VALUE;
      else     q <= d;
  end else begin : g_free
    logic unused;
    assign unused = rst;

    (* keep *) always_ff @(posedge clk)
      q <= d;
  end

endmodule
