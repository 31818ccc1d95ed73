# Place and Route, Access Variant, Seed 14

Written by flow/run_record.py on 2026-12-22 14:57 UTC from commit aeb39b8bbf77, work tree clean.
Command: `make pnr VARIANT=access SEED=14 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_FLAGS='--write /var/cache/goderich-wt-build/base/routed-access-s14.json' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1004 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 282 s (input hash dc23172df3a2).

| Cell | Count |
|---|---:|
| LUT4 | 46,444 |
| CCU2C | 5,750 |
| TRELLIS_FF | 40,720 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,648 | 83,640 | 80.9 % |
| FF | TRELLIS_FF | 40,504 | 83,640 | 48.4 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 52.87 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 92.17 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 80.42 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 107.03 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 104.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 110.90 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 90.77 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-22-0600-access-s14.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46444 | 46444 |
| FF | 40720 | 40720 |
| EBR | 190 | 190 |
| COMB | 67648 | 67648 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 115.53 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 61.76 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 87.12 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.02 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 90.77 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 110.90 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 104.05 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 107.03 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 80.42 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 92.17 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 52.87 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1457-access-s14.png)

<!-- figures {"COMB": 67648, "EBR": 190, "FF": 40720, "LUT4": 46444, "fmax": {"$glbnet$core_clk": 52.87368392944336, "$glbnet$sram_clk": 92.17439270019531, "$glbnet$tx_sclk": 80.42464447021484, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 107.03199768066406, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 104.04744720458984, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 110.90162658691406, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 90.76880645751953}, "status": "routed, timing FAILED"} -->
