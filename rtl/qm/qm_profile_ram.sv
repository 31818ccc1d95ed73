// ============================================================================
// qm_profile_ram.sv — WRED profile fields in distributed RAM
// ============================================================================

module qm_profile_ram (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  write_enable,
  input  logic [3:0]  write_index,
  input  logic [23:0] write_data,

  input  logic [3:0]  min_index,
  input  logic [3:0]  max_index,
  input  logic [3:0]  slope_index,
  output logic [23:0] min_th,
  output logic [23:0] max_th,
  output logic [15:0] slope
);

  // The RAM has no reset, so a field not written since reset reads as its
  // reset value (thresholds all ones, slope 0).
  logic [23:0] min_ram   [16];
  logic [23:0] max_ram   [16];
  logic [15:0] slope_ram [16];
  logic [15:0] min_set, max_set, slope_set;

  always_ff @(posedge clk) begin
    if (write_enable[0]) min_ram[write_index]   <= write_data;
    if (write_enable[1]) max_ram[write_index]   <= write_data;
    if (write_enable[2]) slope_ram[write_index] <= write_data[15:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      min_set   <= '0;
      max_set   <= '0;
      slope_set <= '0;
    end else begin
      if (write_enable[0]) min_set[write_index]   <= 1'b1;
      if (write_enable[1]) max_set[write_index]   <= 1'b1;
      if (write_enable[2]) slope_set[write_index] <= 1'b1;
    end

  assign min_th = min_set[min_index] ? min_ram[min_index] : 24'hFF_FFFF;
  assign max_th = max_set[max_index] ? max_ram[max_index] : 24'hFF_FFFF;
  assign slope  = slope_set[slope_index] ? slope_ram[slope_index] : 16'd0;

endmodule
