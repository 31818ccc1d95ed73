# Smoke Case on the Synthesized Netlist

Written by hand. The access variant of commit 5eda54c, with no design file
modified, was synthesized with the fast profile and the `smoke` case was run
on the netlist in Verilator 5.046. The case writes the routes and labels over
SPI, sends 16 IPv4 and labelled packets of 48 to 200 bytes, four through each
uplink, and passes when every packet leaves its downlink intact. A netlist has no
observation signals, so only the link-level checks apply. The case was run
again on the access netlists of commits 60495d7 and 48fd5a5, made with the
full script.

## 1 Synthesis

`make flow-synth VARIANT=access BUILD=build/measure` ran for 802 s. The
synthesis script already writes the Verilog netlist beside the JSON
(`router_top_synth.v`, 1,298,884 lines), so nothing was added to the flow.

The netlist of 60495d7 came from `make flow-synth VARIANT=access
SYNTH_PROFILE=full` (608 s, 1,181,637 lines), run in a build folder of its
own. Its input stamp was checked with `flow/stamp.py check` against the design
files and flow scripts of 60495d7 and matched, so it was not synthesized
again. The netlist of 48fd5a5 was synthesized in a fresh clone with
`make flow-synth VARIANT=access SYNTH_PROFILE=full BUILD=build/s5measure/h2`
(592 s, 1,180,067 lines). The cell counts of the three netlists are listed
below.

| Cell | 5eda54c, fast | 60495d7, full | 48fd5a5, full |
|---|---:|---:|---:|
| LUT4 | 56,893 | 46,570 | 46,444 |
| TRELLIS_FF | 41,442 | 40,720 | 40,720 |
| CCU2C | 5,958 | 5,756 | 5,750 |
| TRELLIS_DPR16X4 | 954 | 1,063 | 1,063 |
| DP16KD | 185 | 190 | 190 |
| MULT18X18D | 4 | 4 | 4 |
| TRELLIS_IO | 72 | 72 | 72 |

## 2 Testbench Build

`make tb-netlist BUILD=build/measure TB_BUILD_JOBS=3` did not build on the
work tree of that moment, because two testbench files then being written
waited on the core clock macro, which a netlist build does not define:

```
%Error: tb/tb_cases_faults.svh:6:30: Define or directive not defined: '`TB_CORE_CLK'
```

The testbench was therefore built from the files of commit 5eda54c, with the
Verilator command of the target. The next build stopped on the 72 SRAM data
buffers:

```
%Error-UNSUPPORTED: router_top_synth.v:1116590:6: Unsupported: tristate in top-level IO: 'T'
```

The Yosys model of `TRELLIS_IO` compares its T input with z, so Verilator
takes T for a tristate net and rejects it. A model of the cell without that
comparison was added to the primitive models (`sim/primitives/TRELLIS_IO.v`),
and the target now reads the primitive models ahead of the Yosys cell
library, because Verilator keeps the first declaration of a module. The build
then passed in 29 min on three cores (Verilator walltime 1,741 s, 4.7 GB).

## 3 Result

The first run, `./obj/tb_netlist +case=smoke +limit_us=1500` in the build
folder as the target runs it, failed after 2 min 58 s:

```
19501000 NOTE links up
244861000 NOTE routes written
  missing: port 0 packet 0 (138 bytes, decision -1/-1, admission -1)
447861000 ERROR 16 expected packets never left a downlink
FAIL smoke: 16 expected packets never left a downlink (1 errors)
```

Lane training, the credit lines and the SPI register accesses worked, and no
packet came out. The cause was in the simulation, not in the netlist. The
DP16KD of the Yosys cell library is a declaration with ports and parameters
and no body, so all 185 block RAMs of the netlist read as zero, the 78 that
the lookup instantiates and the 107 that synthesis inferred. A model of the cell was added to the
primitive models (`sim/primitives/DP16KD.v`) for the widths, register and
write modes that occur in both variants: 1, 2, 4, 9, 18 and 36 bits, the
output register, and the byte enables of the 18-bit and 36-bit modes. It
stops the simulation on a nonzero INITVAL or on ports of different width,
which it does not model. Because the model comes first on the command line,
Verilator keeps it and drops the empty declaration.

The model was first checked in the RTL testbench with `SYNTHESIS` defined,
so that the lookup instantiates its 78 block RAMs directly (`smoke`,
`ipv4_mix`, `ipv6_mix`, `mpls_mix` and `exceptions` of the access variant all
passed against the reference model).

The testbench was then built again with the same command, in 25 min, and
the case passed in 1 min 22 s:

```
19501000 NOTE links up
244861000 NOTE routes written
PASS smoke: 16 frames out intact (netlist: link-level checks only)
```

The runs are compared below.

| Run | Testbench files | Block RAM model | Frames out | Verdict |
|---|---|---|---:|---|
| 1 | commit 5eda54c | Yosys declaration, no body | 0 of 16 | fail |
| 2 | commit 5eda54c | `sim/primitives/DP16KD.v` | 16 of 16 | pass |
| 3 | work tree, through `make tb-netlist` | `sim/primitives/DP16KD.v` | 16 of 16 | pass |
| 4 | commit 60495d7, through `make tb-netlist` | `sim/primitives/DP16KD.v` | 16 of 16 | pass |
| 5 | commit 48fd5a5, through `make tb-netlist` | `sim/primitives/DP16KD.v` | 16 of 16 | pass |

Finally `make tb-netlist BUILD=build/measure TB_BUILD_JOBS=3` was run on the
work tree, whose testbench files had by then been changed to build without
the core clock macro. It built the testbench around the same netlist, ran the
case and passed with the same line, in 26 min in all.

Run 4 used the netlist of 60495d7 with

```
make tb-netlist BUILD=build/s5measure TB_BUILD_JOBS=2 \
  TB_NETLIST=build/s5measure/netlist-input/router_top_synth.v
```

where the `.v` file is a copy of the flow's output, so that a later
synthesis in its own folder could not change it under the build. The build
took 25 min 13 s on two cores (Verilator walltime 1,513 s, 4.2 GB), and the
case passed in 1 min 25 s with the same line as run 3. Run 5 used
`make tb-netlist BUILD=build/s5measure/h2 TB_BUILD_JOBS=3
TB_NETLIST_PROFILE=full` in the clone of 48fd5a5. Its build took 17 min 21 s
on three cores (Verilator walltime 1,041 s, 4.4 GB), and the case passed in
41 s with the same line. The result is unchanged, 16 of 16 frames out before
and after.

## 3a Both Netlists of 442f53d

The `smoke` case was run on both netlists that the release run synthesized
from commit 442f53d with the full script, with
`make tb-netlist TB_NETLIST_VARIANT=<v> TB_NETLIST=<release build>/flow/<v>/full/router_top_synth.v TB_BUILD_JOBS=3`.
The first build failed on both: the full-rate case of `tb/tb_cases.svh`
calls `rate_run`, which the engine case file defines only outside the
netlist build, so the netlist branch of that file now has a stub for it
(the commit after 442f53d). With the stub, the access testbench built in
621 s (4.5 GB) and the transit one in 469 s (3.6 GB), and both passed:
16 frames out intact on access and 10 on transit. This is the first run on
the transit netlist and the first with the dequeue engine.

## 3b Both Netlists of 0c3769b

The `smoke` case was run again, with the same command, on both netlists
that the release run synthesized from commit 0c3769b. The transit
testbench built in 600 s (3.8 GB) and the access one in 858 s (4.6 GB),
with other runs beside them, and both passed: 16 frames out intact on
access and 10 on transit.

## 3c Both Netlists of 3d8b58f

The `smoke` case was run with `make tb-netlist TB_NETLIST_PROFILE=full
TB_NETLIST_VARIANT=v TB_DIR=build/tbn_v`, each variant in a build folder of
its own, on both netlists that the release run synthesized from commit
3d8b58f, with a CI run beside them. The access testbench built in 725 s
(4.9 GB) and the transit one in 548 s (4.2 GB), and both passed: 16 frames
out intact on access and 10 on transit.

## 3d Both Netlists of 4933aa2

The `smoke` case was run the same way on both netlists that the release
run synthesized from commit 4933aa2, with the carry map and the cut carry
ends in the flow, beside other runs. Both passed: 16 frames out intact on
access and 10 on transit. The netlists are written by Yosys before
`flow/carry_ends.py` edits the JSON copy, which only disconnects carry
ports that nothing reads or that the first half ignores.

## 4 Not Covered

Only the `smoke` case was run on the netlists. The netlist has no timing, so the
run shows that synthesis kept the logic, not that the design meets timing.
The last netlists were made from commit 4933aa2 with no file modified, so
design changes made after it are not covered.
