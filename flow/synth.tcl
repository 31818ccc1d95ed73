# ============================================================================
# synth.tcl — Yosys synthesis of the router or of one unit
# ============================================================================

yosys -import

set top     $::env(FLOW_TOP)
set variant $::env(FLOW_VARIANT)
set out     $::env(FLOW_OUT)

# The primitive and I/O buffer declarations are read as empty modules and
# kept as black boxes. The unroll limit covers the SECDED position search,
# which unrolls once per data and check bit. The vcs compatibility mode
# accepts signals used before their declaration, as async_fifo.sv does.
yosys read_slang --compat vcs --unroll-limit 100000 --empty-blackboxes \
    -G VARIANT=$variant --top $top \
    $::env(YOSYS_DATDIR)/ecp5/cells_bb.v flow/io_cells.v {*}$::env(FLOW_SOURCES)

synth_ecp5 -nowidelut -top $top -json $out.json
tee -q -o $out.stat.txt stat
write_verilog -noattr $out.v
