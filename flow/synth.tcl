# ============================================================================
# synth.tcl — Yosys synthesis of the router or of one unit
# ============================================================================

yosys -import

set top     $::env(FLOW_TOP)
set variant $::env(FLOW_VARIANT)
set out     $::env(FLOW_OUT)
set profile full
if {[info exists ::env(FLOW_PROFILE)]} { set profile $::env(FLOW_PROFILE) }

# The primitive and I/O buffer declarations are read as empty modules and
# kept as black boxes. The unroll limit covers the SECDED position search,
# which unrolls once per data and check bit. The vcs compatibility mode
# accepts signals used before their declaration, as async_fifo.sv does.
# SYNTHESIS selects the I/O register and block RAM instances in the units.
set keep {}
if {[info exists ::env(FLOW_KEEP)]} { set keep $::env(FLOW_KEEP) }
set hierarchy {}
if {$keep ne {}} { set hierarchy --keep-hierarchy }
yosys read_slang -D SYNTHESIS --compat vcs --unroll-limit 100000 --empty-blackboxes {*}$hierarchy \
    -G VARIANT=$variant --top $top \
    $::env(YOSYS_DATDIR)/ecp5/cells_bb.v flow/io_cells.v {*}$::env(FLOW_SOURCES)
foreach unit $keep { yosys setattr -mod -set keep_hierarchy 1 "$unit\$*" }

# The fast profile drops the choice computation (&dch) from the ABC9
# script. Mapping, packing and every check downstream stay the same. The
# full profile is Yosys's own ABC9 script, whose last step (&mfs) recovers
# area after the mapping. A failure of yosys-abc appears in the log only as
# a warning, and a yosys-abc that ends inside its script leaves none, so
# flow-synth checks the log for both (flow/abc_check.py).
switch $profile {
    full    {}
    fast    { scratchpad -set abc9.script {+&scorr;&sweep;&dc2;&ps;&if,-W,300,-v;&mfs} }
    default { error "synth.tcl: unknown profile $profile" }
}

# Adders and comparators with a constant carry-in take the carry map
# before the standard one, so that their chains need no feed-in cell.
synth_ecp5 -nowidelut -top $top -run :map_gates
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -top $top -json $out.json -run map_gates:
tee -q -o $out.stat.txt stat
write_verilog -noattr $out.v
