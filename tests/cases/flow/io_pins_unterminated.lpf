# ============================================================================
# io_pins_unterminated.lpf — one LVDS data input without termination
# ============================================================================

LOCATE COMP "refclk"     SITE "C25";
IOBUF  PORT "refclk"     IO_TYPE=LVCMOS25;
FREQUENCY PORT "refclk" 25 MHZ;

# ----------------------------------------------------------------------------
# Receive pairs
# ----------------------------------------------------------------------------
LOCATE COMP "rx_clk"     SITE "N6";
IOBUF  PORT "rx_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 280 MHZ;
LOCATE COMP "rx_data[0]" SITE "M6";
IOBUF  PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[1]" SITE "H4";
IOBUF  PORT "rx_data[1]" IO_TYPE="LVDS";

# ----------------------------------------------------------------------------
# Transmit pairs
# ----------------------------------------------------------------------------
LOCATE COMP "tx_clk"     SITE "D4";
IOBUF  PORT "tx_clk"     IO_TYPE=LVDS;
LOCATE COMP "tx_data[0]" SITE "F2";
IOBUF  PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "D2";
IOBUF  PORT "tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "status"     SITE "D24";
IOBUF  PORT "status"     IO_TYPE=LVCMOS25;
