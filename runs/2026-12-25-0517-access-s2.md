# Place and Route, Access Variant, Seed 2

Written by flow/run_record.py on 2026-12-25 05:17 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, flow/congestion.py, flow/place_dump.py.
Command: `make pnr VARIANT=access SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: stopped by a signal, exit status 143, after 4303 s.

EBR rows with each IPv6 leaf check group in its own half row

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 681 s (input hash 5c6d79843884).

| Cell | Count |
|---|---:|
| LUT4 | 47,888 |
| CCU2C | 6,382 |
| TRELLIS_FF | 47,960 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,570 | 83,640 | 80.8 % |
| FF | TRELLIS_FF | 47,744 | 83,640 | 57.1 % |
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

Setup endpoint report: could not run, exit status 2.

```
setup_paths: [Errno 2] No such file or directory: 'build/flow/access/pnr-s2-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-25-0515-access-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47888 | 47888 |
| FF | 47960 | 47960 |
| EBR | 190 | 190 |
| COMB | 67570 | 67570 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: HPWL after legalise: 481934.562500 (delta: 94175.812500)
Info: Strict legalising 72733 cells...
Info: HPWL after legalise: 579594.000000 (delta: 106083.781250)
Info: SA placement time 1159.40s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 130.09 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 102.71 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 124.77 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 142.09 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 428.27 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 83.67 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 90.35 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 46.51 MHz (FAIL at 100.00 MHz)
Info:     iter=35 wires=1400857 overused=4444 overuse=4474 archfail=NA
Info:     iter=36 wires=1402023 overused=4706 overuse=4754 archfail=NA
Info:     iter=37 wires=1403499 overused=4890 overuse=4930 archfail=NA
```

## Placement

![Placed cells](2026-12-25-0517-access-s2.png)

<!-- figures {"COMB": 67570, "EBR": 190, "FF": 47960, "LUT4": 47888, "status": "stopped by a signal, exit status 143"} -->
