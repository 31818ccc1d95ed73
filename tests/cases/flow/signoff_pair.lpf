# ============================================================================
# signoff_pair.lpf — pins and clocks of the sign-off test design
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
LOCATE COMP "refclk"   SITE "C25";
IOBUF  PORT "refclk"   IO_TYPE=LVCMOS25;
FREQUENCY PORT "refclk" 25 MHZ;
LOCATE COMP "fwd_clk"  SITE "N6";
IOBUF  PORT "fwd_clk"  IO_TYPE=LVDS;
FREQUENCY PORT "fwd_clk" 280 MHZ;

# ----------------------------------------------------------------------------
# Data and control
# ----------------------------------------------------------------------------
LOCATE COMP "reset_n"  SITE "C26";
IOBUF  PORT "reset_n"  IO_TYPE=LVCMOS25;
LOCATE COMP "fwd_data" SITE "M6";
IOBUF  PORT "fwd_data" IO_TYPE=LVDS;
LOCATE COMP "pad_out"  SITE "B11";
IOBUF  PORT "pad_out"  IO_TYPE=LVCMOS18;
LOCATE COMP "status"   SITE "D24";
IOBUF  PORT "status"   IO_TYPE=LVCMOS25;
