# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 05:08 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/downlink/downlink_tx.sv.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: stopped by a signal, exit status 143, after 2939 s.

framer and FIFO read-side reset copies, load-only prefetch words with a one-hot byte pick

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 1768 s (input hash e83c54ffc776).

| Cell | Count |
|---|---:|
| LUT4 | 47,713 |
| CCU2C | 6,354 |
| TRELLIS_FF | 48,048 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,339 | 83,640 | 80.5 % |
| FF | TRELLIS_FF | 47,832 | 83,640 | 57.2 % |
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

Setup endpoint report: could not run, exit status 2.

```
setup_paths: [Errno 2] No such file or directory: 'build/flow/access/pnr-s1-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-24-2341-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47834 | 47713 |
| FF | 47960 | 48048 |
| EBR | 190 | 190 |
| COMB | 67516 | 67339 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: HPWL after legalise: 515377.218750 (delta: 150382.500000)
Info: Strict legalising 73015 cells...
Info: HPWL after legalise: 588222.000000 (delta: 97029.812500)
Info: SA placement time 985.35s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 131.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 108.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 147.62 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 140.57 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 456.00 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 121.54 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 111.36 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 52.95 MHz (FAIL at 100.00 MHz)
Info:     iter=86 wires=1403984 overused=1800 overuse=1821 archfail=NA
Info:     iter=87 wires=1404996 overused=1957 overuse=1975 archfail=NA
Info:     iter=88 wires=1405477 overused=1996 overuse=2011 archfail=NA
```

## Placement

![Placed cells](2026-12-25-0508-access-s1.png)

<!-- figures {"COMB": 67339, "EBR": 190, "FF": 48048, "LUT4": 47713, "status": "stopped by a signal, exit status 143"} -->
