// ============================================================================
// sync_pulse.sv — single pulse transfer through a toggle synchronizer
// ============================================================================

module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_seen;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;

  sync_bit u_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_seen <= 1'b0;
    else         dst_seen <= dst_toggle;

  assign dst_pulse = dst_toggle ^ dst_seen;

endmodule
