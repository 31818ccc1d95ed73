// ============================================================================
// uplink.sv — four uplink receive ports and their registers
// ============================================================================

module uplink (
  input  logic                 clear,
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic [3:0]           pad_clk,
  input  logic [3:0]           pad_data0,
  input  logic [3:0]           pad_data1,
  output logic [3:0]           pad_credit,
  output logic [3:0]           frm_shown,
  input  logic [3:0]           frm_next,
  output logic [3:0]           frm_valid,
  input  logic [3:0]           frm_ready,
  output router_pkg::rx_word_t frm_word [4],
  output logic [3:0]           port_up,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [3:0]           reg_index,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  import router_pkg::*;

  // observation points, read by the testbench through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  obs_visible;
  logic [10:0] obs_visible_len [0:3];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0]  status [4];
  logic [31:0] counts [4][8];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    uplink_port u_port (
      .clear           (clear),
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .pad_clk         (pad_clk[p]),
      .pad_data0       (pad_data0[p]),
      .pad_data1       (pad_data1[p]),
      .pad_credit      (pad_credit[p]),
      .frm_shown       (frm_shown[p]),
      .frm_next        (frm_next[p]),
      .frm_valid       (frm_valid[p]),
      .frm_ready       (frm_ready[p]),
      .frm_word        (frm_word[p]),
      .port_up         (port_up[p]),
      .obs_visible     (obs_visible[p]),
      .obs_visible_len (obs_visible_len[p]),
      .status          (status[p]),
      .counts          (counts[p])
    );
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [15:0] REG_STATUS = 16'h0200;
  localparam logic [15:0] REG_COUNT  = 16'h0204;

  logic [1:0] port;
  assign port = reg_index[1:0];

  // every register is read only, writes are acknowledged and ignored
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= REG_UNKNOWN;
      if (reg_req && !reg_we && reg_index[3:2] == 2'b00) begin
        if (reg_addr == REG_STATUS) reg_rdata <= {26'd0, status[port]};
        for (int c = 0; c < 8; c++)
          if (reg_addr == REG_COUNT + 16'(4 * c)) reg_rdata <= counts[port][c];
      end
    end

  logic unused;
  assign unused = ^reg_wdata;

endmodule
