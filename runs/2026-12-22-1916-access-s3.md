# Place and Route, Access Variant, Seed 3

Written by flow/run_record.py on 2026-12-22 19:16 UTC from commit 930998cab841, work tree clean.
Command: `make pnr VARIANT=access SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 2520 s.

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
hold_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s3-static-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s3-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-22-1916-access-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46629 | 46629 |
| FF | 45426 | 45426 |
| EBR | 190 | 190 |
| COMB | 66463 | 66463 |
| Status | stopped by a signal, exit status 143 | stopped by a signal, exit status 143 |

## Report Lines

```
Info: Strict legalising 439 cells...
Info: HPWL after legalise: 443453.281250 (delta: 87134.500000)
Info: Strict legalising 70170 cells...
Info: HPWL after legalise: 503975.000000 (delta: 69657.812500)
Info: SA placement time 534.33s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 137.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 97.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 156.64 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 140.96 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 86.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 105.52 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 41.09 MHz (FAIL at 100.00 MHz)
Info:     iter=167 wires=1364251 overused=3792 overuse=3846 archfail=NA
Info:     iter=168 wires=1366143 overused=3963 overuse=4009 archfail=NA
Info:     iter=169 wires=1368974 overused=4516 overuse=4581 archfail=NA
```

## Placement

![Placed cells](2026-12-22-1916-access-s3.png)

<!-- figures {"COMB": 66463, "EBR": 190, "FF": 45426, "LUT4": 46629, "status": "stopped by a signal, exit status 143"} -->
