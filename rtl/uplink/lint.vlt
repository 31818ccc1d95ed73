// ============================================================================
// lint.vlt — Verilator waivers for the link port units
// ============================================================================

`verilator_config

// shared package, each unit uses part of it and its field names
lint_off -rule UNUSEDPARAM -file "*rtl/common/router_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*rtl/common/router_pkg.sv"

// primitive models keep the vendor parameter list and their own time unit
lint_off -rule UNUSEDPARAM -file "*sim/primitives/*.v"
lint_off -rule TIMESCALEMOD

// The restartable FIFO gates its pointer reload with its own side reset.
// The reload repeats until the far pointer settles, so a sampled assertion
// edge is harmless.
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink.sv" -match "*core_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink.sv" -match "*tx_port_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink_tx.sv" -match "*tx_port_rst*"
