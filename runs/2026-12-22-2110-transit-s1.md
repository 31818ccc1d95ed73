# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 21:10 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=transit SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=1 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions on. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: failed: ERROR: Unable to find legal placement for cell 'u_core.g_bus[4].u_host_stage.rdata_TRELLIS_FF_Q_11' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation. Use `--placer-heap-cell-placement-timeout` to change the number of attempts., after 409 s.

Floorplan regions with the free cells held in the core region

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 267 s (input hash 6f4fb058375a).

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
| LUT4 | TRELLIS_COMB | 55,244 | 83,640 | 66.0 % |
| FF | TRELLIS_FF | 35,316 | 83,640 | 42.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/floorplan3/flow/transit/pnr-s1-heap-fp1/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/floorplan3/flow/transit/pnr-s1-heap-fp1/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-22-1936-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39032 | 134 |
| FF | 34996 | 114 |
| EBR | 151 | 2 |
| COMB | 55022 | 55244 |
| Status | routed, timing FAILED | failed: ERROR: Unable to find legal placement for cell 'u_core.g_bus[4].u_host_stage.rdata_TRELLIS_FF_Q_11' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation. Use `--placer-heap-cell-placement-timeout` to change the number of attempts. |

## Report Lines

```
Info: 	              DP16KD:     151/    208    72%
Info: 	        TRELLIS_COMB:   55244/  83640    66%
ERROR: Unable to find legal placement for cell 'u_core.g_bus[4].u_host_stage.rdata_TRELLIS_FF_Q_11' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation. Use `--placer-heap-cell-placement-timeout` to change the number of attempts.
Info:     at iteration #21, type ALL: wirelen solved = 428125, spread = 486386, legal = 543169; time = 8.34s
0 warnings, 1 error
```

<!-- figures {"COMB": 55244, "EBR": 2, "FF": 114, "LUT4": 134, "status": "failed: ERROR: Unable to find legal placement for cell 'u_core.g_bus[4].u_host_stage.rdata_TRELLIS_FF_Q_11' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation. Use `--placer-heap-cell-placement-timeout` to change the number of attempts."} -->
