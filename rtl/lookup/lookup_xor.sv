// ============================================================================
// lookup_xor.sv — parity tree of four-input LUT cells
// ============================================================================

`ifdef SYNTHESIS

// Empty declaration, read as a black box and replaced by the cell library.
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule

`endif

module lookup_xor #(
  parameter int N = 16
) (
  input  logic [N-1:0] bits,
  output logic         parity
);

  function automatic int width_at(input int level);
    int width;
    width = N;
    for (int i = 0; i < level; i++) width = (width + 3) / 4;
    return width;
  endfunction

  function automatic int level_count();
    int width;
    int levels;
    width  = N;
    levels = 0;
    while (width > 1) begin
      width = (width + 3) / 4;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Under synthesis every node is a LUT cell, which ABC cannot merge or
  // rebuild from the leaves, so the tree stays ceil(log4 N) LUTs deep.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [width_at(level)-1:0] node;

    if (level == 0) begin : g_leaves
      assign node = bits;
    end else begin : g_nodes
      for (genvar g = 0; g < width_at(level); g++) begin : g_node
        localparam int TAKE = (width_at(level - 1) - 4 * g >= 4) ? 4 : width_at(level - 1) - 4 * g;

        logic [3:0] inputs;

        assign inputs = 4'(g_level[level - 1].node[4 * g +: TAKE]);

        if (TAKE == 1) begin : g_wire
          assign node[g] = inputs[0];

          logic unused;
          assign unused = ^inputs[3:1];
        end else begin : g_lut
`ifdef SYNTHESIS
          LUT4 #(.INIT(16'h6996)) u_xor (
            .A (inputs[0]),
            .B (inputs[1]),
            .C (inputs[2]),
            .D (inputs[3]),
            .Z (node[g])
          );
`else
          assign node[g] = ^inputs;
`endif
        end
      end
    end
  end

  assign parity = g_level[LEVELS].node[0];

endmodule
