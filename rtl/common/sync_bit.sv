// ============================================================================
// sync_bit.sv — two-flop synchronizer for a level signal
// ============================================================================

module sync_bit #(
  parameter int  WIDTH = 1,
  parameter bit  INIT  = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta   <= {WIDTH{INIT}};
      stable <= {WIDTH{INIT}};
    end else begin
      meta   <= d;
      stable <= meta;
    end

  assign q = stable;

endmodule
