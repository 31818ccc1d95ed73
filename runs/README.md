# Run Records

This folder keeps a short record of every full-chip run that decided
something, failed ones included, with the fix that followed. Records named
`<date>-<variant>-s<seed>.md` and `<date>-<variant>-synth.md` are written by
`flow/run_record.py` at the end of `make pnr`, or of a synthesis and pack that
stopped the run. Each holds the commit and the modified files it ran on, the
command, the utilization, every clock against its target, a few lines of the
nextpnr log and a comparison with the previous record of the same variant. The
placement picture of a run that placed is kept beside its record as a PNG of
at most 300 kB. Logs, netlists and bitstreams stay in `build/`.

Other records in this folder are written by hand and say so.

| Record | Content |
|---|---|
| `murphi.md` | Murphi model runs |
| `synthesis-options.md` | Synthesis options measured for CI |
| `floorplan-regions.md` | Floorplan regions with the static and HeAP placers |
| `router-choice.md` | Router1 against router2 on the full chip |
| `ooc-units.md` | Out-of-context timing and size of every unit |
| `full-rate.md` | Full-rate testbench runs, throughput, drops and latency per port |
| `coverage.md` | Line coverage of the CI set |
| `fourstate.md` | Four-state runs after reset |
| `netlist-smoke.md` | Smoke case on the synthesized netlist |
| `2026-12-21-1845-access-s1.md` | Router2 congestion maps of the access image, with `flow/heatmap_png.py` |
| `2026-12-21-2330-access-routing.md` | Lookup congestion proxy, regions and EBR rows for the access image |
| `2026-12-22-0018-access-s1.md` | Access image of 1df7f78 with the leaves in three EBR rows (stopped, diverging) |
