// ============================================================================
// io_pins_top.sv — port list for the LVDS termination cases
// ============================================================================

module io_pins_top (
  input  logic       refclk,
  input  logic       rx_clk,
  input  logic [1:0] rx_data,
  output logic       tx_clk,
  output logic [1:0] tx_data,
  output logic       status
);
endmodule
