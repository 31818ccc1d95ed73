# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-22 19:16 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 2521 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 367 s (input hash 9bcc377cd21e).

| Cell | Count |
|---|---:|
| LUT4 | 46,629 |
| CCU2C | 5,215 |
| TRELLIS_FF | 45,426 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,463 | 83,640 | 79.5 % |
| FF | TRELLIS_FF | 45,210 | 83,640 | 54.1 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s2-static-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s2-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-22-1910-access-s14.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46629 | 46629 |
| FF | 45426 | 45426 |
| EBR | 190 | 190 |
| COMB | 66463 | 66463 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: Strict legalising 439 cells...
Info: HPWL after legalise: 514611.500000 (delta: 156767.750000)
Info: Strict legalising 70170 cells...
Info: HPWL after legalise: 566032.000000 (delta: 79165.093750)
Info: SA placement time 482.15s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 104.72 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 95.04 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 108.00 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 110.55 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 70.91 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.81 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 44.05 MHz (FAIL at 100.00 MHz)
Info:     iter=38 wires=1377059 overused=8765 overuse=8866 archfail=NA
Info:     iter=39 wires=1379983 overused=9925 overuse=10087 archfail=NA
Info:     iter=40 wires=1384074 overused=11440 overuse=11671 archfail=NA
```

## Placement

![Placed cells](2026-12-22-1916-access-s2.png)

<!-- figures {"COMB": 66463, "EBR": 190, "FF": 45426, "LUT4": 46629, "status": "stopped by a signal, exit status 143"} -->
