# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 14:49 UTC from commit aeb39b8bbf77, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--write /var/cache/goderich-wt-build/base/routed-transit-s1.json' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 619 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 194 s (input hash a7807de9e050).

| Cell | Count |
|---|---:|
| LUT4 | 39,290 |
| CCU2C | 4,824 |
| TRELLIS_FF | 32,554 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,538 | 83,640 | 67.6 % |
| FF | TRELLIS_FF | 32,338 | 83,640 | 38.7 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 50.04 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 84.98 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 83.58 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 106.92 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 103.42 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 89.70 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 107.49 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-22-0417-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39241 | 39290 |
| FF | 32554 | 32554 |
| EBR | 151 | 151 |
| COMB | 56521 | 56538 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 111.79 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 72.96 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 67.82 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 49.82 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 107.49 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 89.70 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 103.42 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 106.92 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 83.58 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 84.98 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 50.04 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1449-transit-s1.png)

<!-- figures {"COMB": 56538, "EBR": 151, "FF": 32554, "LUT4": 39290, "fmax": {"$glbnet$core_clk": 50.040035247802734, "$glbnet$sram_clk": 84.98342895507812, "$glbnet$tx_sclk": 83.57709503173828, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 106.91757202148438, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 103.4233169555664, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 89.70219421386719, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 107.49220275878906}, "status": "routed, timing FAILED"} -->
