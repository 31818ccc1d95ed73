# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:11 UTC from commit aea5efdfcfc4 with these files modified: constraints/ebr_access.txt, constraints/ebr_transit.txt.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--pre-route /var/cache/goderich-wt-build/uplink/port_cells.py' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: stopped by a signal, exit status 143, after 2593 s.

uplink buffers held at their pins (constraints/ebr_access.txt); placement dump script read-only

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

The figures below compare this run with 2026-12-24-2341-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47834 | 47888 |
| FF | 47960 | 47960 |
| EBR | 190 | 190 |
| COMB | 67516 | 67570 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: HPWL after legalise: 485930.562500 (delta: 113620.625000)
Info: Strict legalising 72733 cells...
Info: HPWL after legalise: 573207.000000 (delta: 96569.968750)
Info: SA placement time 706.82s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 155.42 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 165.45 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 109.69 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 140.47 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 505.05 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 90.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 91.77 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 56.37 MHz (FAIL at 100.00 MHz)
Info:     iter=49 wires=1403049 overused=3549 overuse=3576 archfail=NA
Info:     iter=50 wires=1404529 overused=4160 overuse=4199 archfail=NA
Info:     iter=51 wires=1406430 overused=4820 overuse=4866 archfail=NA
```

## Placement

![Placed cells](2026-12-25-0411-access-s1.png)

<!-- figures {"COMB": 67570, "EBR": 190, "FF": 47960, "LUT4": 47888, "status": "stopped by a signal, exit status 143"} -->
