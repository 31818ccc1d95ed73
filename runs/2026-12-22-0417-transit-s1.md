# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 04:17 UTC from commit 60495d7cdcbd, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=7200 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1298 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 440 s (input hash 29964200c8b8).

| Cell | Count |
|---|---:|
| LUT4 | 39,241 |
| CCU2C | 4,836 |
| TRELLIS_FF | 32,554 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,521 | 83,640 | 67.6 % |
| FF | TRELLIS_FF | 32,338 | 83,640 | 38.7 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 50.01 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 92.60 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 93.89 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 103.11 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 78.48 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 93.54 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 97.39 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-21-2308-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39674 | 39241 |
| FF | 32554 | 32554 |
| EBR | 151 | 151 |
| COMB | 56930 | 56521 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 89.72 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 84.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 76.68 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 43.21 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 97.39 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 93.54 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 78.48 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 103.11 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 93.89 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 92.60 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 50.01 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-0417-transit-s1.png)

<!-- figures {"COMB": 56521, "EBR": 151, "FF": 32554, "LUT4": 39241, "fmax": {"$glbnet$core_clk": 50.01000213623047, "$glbnet$sram_clk": 92.60116577148438, "$glbnet$tx_sclk": 93.88790130615234, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 103.11404418945312, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 78.48062133789062, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 93.53662109375, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 97.38995361328125}, "status": "routed, timing FAILED"} -->
