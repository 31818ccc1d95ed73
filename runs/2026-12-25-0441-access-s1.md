# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:41 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, constraints/ebr_transit.txt.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--pre-route /var/cache/goderich-wt-build/uplink/port_cells.py' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: stopped by a signal, exit status 143, after 1714 s.

trial: buffers of uplink ports 2 and 3 held at their pins (constraints/ebr_access.txt); placement dump script read-only

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 639 s (input hash 5c6d79843884).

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
hold_check: [Errno 2] No such file or directory: '/var/cache/goderich-wt-build/uplink/flow/access/pnr-s1-static-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: '/var/cache/goderich-wt-build/uplink/flow/access/pnr-s1-static-fp0/routed.sdf'
```

Setup endpoint report: could not run, exit status 2.

```
setup_paths: [Errno 2] No such file or directory: '/var/cache/goderich-wt-build/uplink/flow/access/pnr-s1-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-25-0440-access-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47888 | 47888 |
| FF | 47960 | 47960 |
| EBR | 190 | 190 |
| COMB | 67570 | 67570 |
| Status | stopped by a signal, exit status 143 | stopped by a signal, exit status 143 |

## Report Lines

```
Info: HPWL after legalise: 431589.125000 (delta: 68055.812500)
Info: Strict legalising 72733 cells...
Info: HPWL after legalise: 531243.000000 (delta: 98442.031250)
Info: SA placement time 659.87s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 175.62 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 141.68 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 105.20 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 108.24 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 471.25 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 124.12 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 92.37 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 52.00 MHz (FAIL at 100.00 MHz)
Info:     iter=3 wires=1307706 overused=42449 overuse=44001 archfail=NA
Info:     iter=4 wires=1317660 overused=30066 overuse=30630 archfail=NA
Info:     iter=5 wires=1325319 overused=21264 overuse=21492 archfail=NA
```

## Placement

![Placed cells](2026-12-25-0441-access-s1.png)

<!-- figures {"COMB": 67570, "EBR": 190, "FF": 47960, "LUT4": 47888, "status": "stopped by a signal, exit status 143"} -->
