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

// the block RAM model is plain Verilog with string parameters and one body
// for every width, so its width and unused-bit warnings are not ours
lint_off -rule WIDTHEXPAND  -file "*sim/primitives/DP16KD.v"
lint_off -rule WIDTHTRUNC   -file "*sim/primitives/DP16KD.v"
lint_off -rule UNUSEDSIGNAL -file "*sim/primitives/DP16KD.v"

// the restartable FIFO's block RAM cells are 36 bits wide, so a width that
// is not a multiple of 36 leaves read bits over
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/async_fifo.sv" -match "*read_word*"

// The restartable FIFO gates its pointer reload with its own side reset.
// The reload repeats until the far pointer settles, so a sampled assertion
// edge is harmless.
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink.sv" -match "*core_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink.sv" -match "*tx_port_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink_tx.sv" -match "*tx_port_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/downlink/downlink_tx.sv" -match "*core_rst*"
