# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 22:57 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=access SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=1 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--placer-heap-cell-placement-timeout 0 --parallel-refine' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions on. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 1077 s.

Floorplan regions on the access image with the parallel refinement in place of the annealer, which made no progress on seeds 1 and 2

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 397 s (input hash af0dd390c3d9).

| Cell | Count |
|---|---:|
| LUT4 | 134 |
| CCU2C | 15 |
| TRELLIS_FF | 114 |
| DP16KD | 2 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,951 | 83,640 | 80.0 % |
| FF | TRELLIS_FF | 45,785 | 83,640 | 54.7 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/floorplan3/flow/access/pnr-s1-heap-fp1/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/floorplan3/flow/access/pnr-s1-heap-fp1/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-22-2239-access-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 134 |
| FF | 114 | 114 |
| EBR | 2 | 2 |
| COMB | 66951 | 66951 |
| Status | stopped by a signal, exit status 143 | stopped by a signal, exit status 143 |

## Report Lines

```
Info: 	              DP16KD:     190/    208    91%
Info: 	        TRELLIS_COMB:   66951/  83640    80%
Info:   of which strict legalisation: 107.74s
Info: Running parallel refinement with 1 threads.
Info:   at iteration #1: temp = 0.000000, timing cost = 2735, wirelen = 678678
```

<!-- figures {"COMB": 66951, "EBR": 2, "FF": 114, "LUT4": 134, "status": "stopped by a signal, exit status 143"} -->
