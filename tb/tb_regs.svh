// ============================================================================
// tb_regs.svh — unit register offsets used by the cases
// ============================================================================

  // shell
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_VARIANT      = 16'h0004;
  localparam logic [15:0] REG_CONTROL      = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h000C;
  localparam logic [15:0] REG_IRQ_MASK     = 16'h0010;
  localparam logic [15:0] REG_SCRUB_PERIOD = 16'h0014;
  localparam logic [15:0] REG_PORT_STATUS  = 16'h0018;
  localparam logic [15:0] REG_CORE_TIME    = 16'h001C;
  localparam logic [15:0] REG_SCRATCH      = 16'h0020;

  // uplink i at unit 0x0010 + i
  localparam logic [15:0] REG_UP_STATUS    = 16'h0200;
  localparam logic [15:0] REG_UP_COUNT     = 16'h0204;
  localparam logic [15:0] REG_UP_OVERFLOW  = 16'h0218;

  // lookup SECDED counters, [15:0] corrected, [31:16] uncorrectable
  localparam logic [15:0] REG_ECC_LABEL_B  = 16'h0200;   // transit
  localparam logic [15:0] REG_ECC_LABEL_A  = 16'h0224;   // access

  // ingress
  localparam logic [15:0] REG_DSCP_MAP     = 16'h0200;   // eight 3-bit classes a word, 4-bit spacing
  localparam logic [15:0] REG_TC_MAP       = 16'h0220;
  localparam logic [15:0] REG_PUNT_STATUS  = 16'h0230;
  localparam logic [15:0] REG_PUNT_DATA    = 16'h0234;
  localparam logic [15:0] REG_PUNT_RATE    = 16'h0238;
  localparam logic [15:0] REG_PUNT_BURST   = 16'h023C;
  localparam logic [15:0] REG_INJ_META0    = 16'h0240;
  localparam logic [15:0] REG_INJ_META1    = 16'h0244;
  localparam logic [15:0] REG_INJ_DATA     = 16'h0248;
  localparam logic [15:0] REG_INJ_GO       = 16'h024C;
  localparam logic [15:0] REG_INJ_STATUS   = 16'h0250;
  localparam logic [15:0] REG_REASON_COUNT = 16'h0280;   // one counter a reason code

  // table ids
  localparam int TID_V4_LEAF    = 8'h01;
  localparam int TID_V4_NODE    = 8'h02;
  localparam int TID_V4_DEFAULT = 8'h03;
  localparam int TID_V6_LEAF    = 8'h11;
  localparam int TID_V6_NODE    = 8'h12;
  localparam int TID_V6_DEFAULT = 8'h13;
  localparam int TID_LABEL_A    = 8'h21;
  localparam int TID_NEXTHOP    = 8'h22;
  localparam int TID_LABEL_B    = 8'h31;
  localparam int TID_POL_CFG    = 8'h41;
  localparam int TID_POL_STATE  = 8'h42;

  // queue manager; WRED profile p = 2 * class + colour, 16 bytes apart
  localparam logic [15:0] REG_QM_STATUS    = 16'h0200;
  localparam logic [15:0] REG_FREE_PAGES   = 16'h0204;
  localparam logic [15:0] REG_FREE_RESERVE = 16'h0208;
  localparam logic [15:0] REG_IDLE_SHIFT   = 16'h020C;
  localparam logic [15:0] REG_WEIGHTS      = 16'h0210;   // eight 4-bit weights, class 0 lowest
  localparam logic [15:0] REG_LFSR_SEED    = 16'h0214;
  localparam logic [15:0] REG_DESC_ECC     = 16'h022C;
  localparam logic [15:0] REG_LINK_FREE    = 16'h0230;
  localparam logic [15:0] REG_MIN_TH       = 16'h0300;
  localparam logic [15:0] REG_MAX_TH       = 16'h0304;
  localparam logic [15:0] REG_SLOPE        = 16'h0308;
  localparam int          TID_QLIMIT       = 8'h62;

  // downlink p at unit 0x0020 + p
  localparam logic [15:0] REG_DN_STATUS    = 16'h0200;
  localparam logic [15:0] REG_DN_ABORTS    = 16'h0208;
  localparam logic [15:0] REG_QUANTUM      = 16'h0220;   // class c at 4 * c
  localparam logic [15:0] REG_DN_CREDIT    = 16'h0240;   // beam b at 4 * b, {sent, freed}

  // SRAM controller
  localparam logic [15:0] REG_SRAM_STATUS  = 16'h0200;
