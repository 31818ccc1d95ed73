# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-23 00:45 UTC from commit 442f53d2bd3a, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 1488 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 290 s (input hash d980bc964a55).

| Cell | Count |
|---|---:|
| LUT4 | 46,460 |
| CCU2C | 5,578 |
| TRELLIS_FF | 45,995 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,222 | 83,640 | 80.4 % |
| FF | TRELLIS_FF | 45,779 | 83,640 | 54.7 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s1-static-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s1-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-23-0045-access-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46460 | 46460 |
| FF | 45995 | 45995 |
| EBR | 190 | 190 |
| COMB | 67222 | 67222 |
| Status | stopped by a signal, exit status 143 | stopped by a signal, exit status 143 |

## Report Lines

```
Info: HPWL after legalise: 480943.375000 (delta: 131476.687500)
Info: Strict legalising 70306 cells...
Info: HPWL after legalise: 561690.000000 (delta: 86026.093750)
Info: SA placement time 347.63s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 107.35 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 98.41 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 163.96 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 149.19 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 441.70 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 105.99 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.81 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.39 MHz (FAIL at 100.00 MHz)
Info:     iter=51 wires=1377299 overused=5993 overuse=6061 archfail=NA
Info:     iter=52 wires=1379820 overused=7132 overuse=7228 archfail=NA
Info:     iter=53 wires=1382786 overused=8398 overuse=8530 archfail=NA
```

## Placement

![Placed cells](2026-12-23-0045-access-s1.png)

<!-- figures {"COMB": 67222, "EBR": 190, "FF": 45995, "LUT4": 46460, "status": "stopped by a signal, exit status 143"} -->
