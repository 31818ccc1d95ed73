# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 21:36 UTC from commit aad0c54e0063 with these files modified: constraints/regions.tsv, flow/floorplan.py, flow/regions.py.
Command: `make pnr VARIANT=transit SEED=1 PLACER=heap PNR_ROUTER=router2 FLOORPLAN=1 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--placer-heap-cell-placement-timeout 0' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the heap placer, router2 and floorplan regions on. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 1507 s.

Floorplan regions with the free cells held in the core region, HeAP without its attempt limit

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

The figures below compare this run with 2026-12-22-2124-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 134 | 134 |
| FF | 114 | 114 |
| EBR | 2 | 2 |
| COMB | 55244 | 55244 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: 	              DP16KD:     151/    208    72%
Info: 	        TRELLIS_COMB:   55244/  83640    66%
Info: SA placement time 364.44s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 180.12 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 179.95 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 184.50 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 188.22 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 121.14 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 166.72 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 48.47 MHz (FAIL at 100.00 MHz)
Info:     iter=24 wires=1112941 overused=3739 overuse=3759 archfail=NA
Info:     iter=25 wires=1114863 overused=3824 overuse=3857 archfail=NA
Info:     iter=26 wires=1116906 overused=4126 overuse=4161 archfail=NA
```

## Placement

![Placed cells](2026-12-22-2136-transit-s1.png)

<!-- figures {"COMB": 55244, "EBR": 2, "FF": 114, "LUT4": 134, "status": "stopped by a signal, exit status 143"} -->
