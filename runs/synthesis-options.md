# Synthesis Options for CI

Written by hand. The first full synthesis of the access variant took between
13 and 26 minutes, depending on the machine's load, against a CI budget of 20
minutes for synthesis and pack together. The options of `synth_ecp5` that could
shorten it without changing what the pack step checks were measured on one
snapshot of the tree (commit 701b662 with the unit edits then in the work
tree), three syntheses side by side on a machine with a load near 15.

Each run was `yosys -d -q -c flow/synth.tcl` under `/usr/bin/time -v`, with
`FLOW_PROFILE` selecting the ABC9 script. The results are below.

| Variant | Profile | Wall clock | ABC9 | LUT4 | CCU2C | FF | EBR | Peak memory |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| access | full | 12:54 | 192 s | 56,453 | 6,270 | 42,595 | 185 | 2.48 GB |
| access | fast | 12:10 | 140 s | 56,766 | 6,272 | 42,595 | 185 | 2.43 GB |
| transit | full | 9:23 | 98 s | 42,724 | 4,682 | 31,228 | 151 | 1.89 GB |

The fast profile drops `&dch -f -r` from the default ABC9 script
(`&scorr; &sweep; &dc2; &dch -f -r; &ps; &if -W 300 -v; &mfs`). It saves 52 s
of ABC9 and 44 s in all, about 6 %, for 0.6 % more LUT4. The largest other
passes of the full access run were these:

```
   24%     1 calls  192.143 sec abc9_exe
   12%    81 calls  103.187 sec opt_expr
   12%    47 calls  101.689 sec opt_clean
    7%     1 calls   62.248 sec memory_libmap
    7%    12 calls   60.065 sec techmap
    6%    31 calls   50.046 sec clean
```

`-noabc9` was not measured on the full design, because Yosys 0.69 no longer
has it. `synth_ecp5 -noabc9` is accepted and ignored, and the log of a small
test design still shows `Executing ABC9 pass`. No other option of
`synth_ecp5` shortens the generic passes without changing the netlist that the
pack step checks.

CI uses the fast profile, because it is the only measured saving and it can
only make the fit check stricter. Place and route, the release and the run
records use the full profile. Both variants synthesize and pack in well under
20 minutes on this machine. The CI entry point still runs `make synth` and
`make pack`, which also start the unit syntheses of the other makefiles, and
it must call `flow-synth` and `flow-pack` instead.

The pack step of the access netlist failed in 12 s on
`ODDRX1F 'u_core.u_sram.u_b_ctrl.g_bit[2].u_oddr' Q output must be connected
only to a top level output`, because the SRAM controller inverts its control
outputs after the I/O register.
