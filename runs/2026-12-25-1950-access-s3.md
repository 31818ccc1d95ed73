# Place and Route, Access Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 19:50 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=access SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: stopped by a signal, exit status 143, after 2684 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 664 s (input hash b9eca8b11b13).

| Cell | Count |
|---|---:|
| LUT4 | 47,106 |
| CCU2C | 6,236 |
| TRELLIS_FF | 47,788 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,448 | 83,640 | 79.4 % |
| FF | TRELLIS_FF | 47,572 | 83,640 | 56.9 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s3-static-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s3-static-fp0/routed.sdf'
```

Setup endpoint report: could not run, exit status 2.

```
setup_paths: [Errno 2] No such file or directory: 'build/flow/access/pnr-s3-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-25-1947-access-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47106 | 47106 |
| FF | 47788 | 47788 |
| EBR | 190 | 190 |
| COMB | 66448 | 66448 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: HPWL after legalise: 425299.406250 (delta: 15273.531250)
Info: Strict legalising 72165 cells...
Info: HPWL after legalise: 526503.000000 (delta: 86313.593750)
Info: SA placement time 750.14s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 113.68 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 143.88 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 165.92 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 189.83 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 456.00 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 108.96 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 92.73 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 59.20 MHz (FAIL at 100.00 MHz)
Info:     iter=154 wires=1374261 overused=1894 overuse=1919 archfail=NA
Info:     iter=155 wires=1374906 overused=1987 overuse=2009 archfail=NA
Info:     iter=156 wires=1375804 overused=2248 overuse=2276 archfail=NA
```

## Placement

![Placed cells](2026-12-25-1950-access-s3.png)

<!-- figures {"COMB": 66448, "EBR": 190, "FF": 47788, "LUT4": 47106, "status": "stopped by a signal, exit status 143"} -->
