// ============================================================================
// qm_lint.vlt — Verilator waivers for the QM and SRAM units
// ============================================================================

`verilator_config

// The shared package holds constants for every unit, so a single unit
// leaves most of them unused.
lint_off -rule UNUSEDPARAM -file "*/router_pkg.sv"

// Field names of the shared bus structures are fixed across units.
lint_off -rule SYMRSVDWORD -file "*/router_pkg.sv"

// For some code sizes the decoder's range check is always true.
lint_off -rule CMPCONST -file "*/secded_dec.sv"

// The restartable FIFO samples its own reset while it copies the far
// pointer, so each domain reset is used both ways.
lint_off -rule SYNCASYNCNET -file "*/sram_ctrl.sv"

// The queue manager's error counters take core_rst as a synchronous reset.
lint_off -rule SYNCASYNCNET -file "*/qm.sv" -match "*core_rst*"

// Observation signals are read by the testbench through the hierarchy.
lint_off -rule UNUSEDSIGNAL -file "*/qm.sv" -match "*obs_*"

// A head or tail read returns three cycles after its grant, so at most
// three are in flight and the engine's tag queues of four never fill.
lint_off -rule PINCONNECTEMPTY -file "*/qm_engine.sv" -match "*full*"
