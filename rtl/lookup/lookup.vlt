// ============================================================================
// lookup.vlt — Verilator lint waivers for the lookup and policer
// ============================================================================
`verilator_config

// Shared package constants serve the other units.
lint_off -rule UNUSEDPARAM -file "*/router_pkg.sv"

// Single-port tables leave the second read port of lookup_table open.
lint_off -rule PINCONNECTEMPTY -file "*/lookup.sv"

// The shared sequencer's stream states serve only the leaves, and the
// policer keeps no phase of its own.
lint_off -rule PINCONNECTEMPTY -file "*/lookup_table.sv"
lint_off -rule PINCONNECTEMPTY -file "*/lookup_leaf.sv"
lint_off -rule PINCONNECTEMPTY -file "*/policer.sv"

// reg_index selects a port in multi-port units and is zero here.
lint_off -rule UNUSEDSIGNAL -file "*/lookup.sv" -match "*'reg_index'*"
lint_off -rule UNUSEDSIGNAL -file "*/policer.sv" -match "*'reg_index'*"

// LK_LATENCY and PL_LATENCY are read by the parent through the hierarchy.
lint_off -rule UNUSEDPARAM -file "*/lookup.sv" -match "*'LK_LATENCY'*"
lint_off -rule UNUSEDPARAM -file "*/policer.sv" -match "*'PL_LATENCY'*"

// The transit window's two near data words are wider than LABEL_B.
lint_off -rule UNUSEDSIGNAL -file "*/lookup.sv" -match "*'data_flat'*"

// The local index is 15 bits for the transit label table.
lint_off -rule UNUSEDSIGNAL -file "*/lookup.sv" -match "*'target_index'*"

// The downlink port returns only the mesh label of a next hop.
lint_off -rule UNUSEDSIGNAL -file "*/lookup.sv" -match "*'nh_second_data'*"

// The downlink port of lookup_table exists only for the next-hop table,
// and the downlink needs only the uncorrectable flag.
lint_off -rule UNUSEDSIGNAL -file "*/lookup_table.sv" -match "*'second_address'*"
lint_off -rule UNUSEDSIGNAL -file "*/lookup_table.sv" -match "*'second_corrected'*"
lint_off -rule UNUSEDSIGNAL -file "*/lookup_table.sv" -match "*'second_checks'*"
lint_off -rule UNUSEDSIGNAL -file "*/lookup_table.sv" -match "*'second_exact'*"

// The decoder without register stages has no use for its clock.
lint_off -rule UNUSEDSIGNAL -file "*/lookup_check.sv" -match "*'clk'*"

// The transit router has no next-hop table.
lint_off -rule UNUSEDSIGNAL -file "*/lookup.sv" -match "*'nh_rd_index'*"

// Field name in the shared package, harmless for a lint-only run.
lint_off -rule SYMRSVDWORD -file "*/router_pkg.sv"

// The policer tick is core_time[31:10] and only its low 20 bits are kept.
lint_off -rule UNUSEDSIGNAL -file "*/policer.sv" -match "*'core_time'*"

// A policer table word is 72 bits, so the third data word holds 8.
lint_off -rule UNUSEDSIGNAL -file "*/policer.sv" -match "*'data_word'*"

// Only the check bits of the shared host-write encoders are used.
lint_off -rule UNUSEDSIGNAL -file "*/lookup.sv" -match "*_code'*"

// The policer does not write back from its decoders, and its decoders
// have no fast data of their own.
lint_off -rule PINMISSING -file "*/policer.sv" -match "*'checks'*"
lint_off -rule PINMISSING -file "*/policer.sv" -match "*'fast_data'*"
