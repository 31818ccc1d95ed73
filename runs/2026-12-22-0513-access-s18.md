# Place and Route, Access Variant, Seed 18

Written by flow/run_record.py on 2026-12-22 05:13 UTC from commit 48fd5a52afe8, work tree clean.
Command: `make pnr VARIANT=access SEED=18 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=9000 PNR_FLAGS='--router2-heatmap build/heat/s18/h' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 2575 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 541 s (input hash 6a808bd746a2).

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
| `$glbnet$core_clk` | 100.00 | 47.44 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 94.13 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 78.63 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 93.70 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 104.43 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 103.92 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 108.99 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-22-0511-access-s14.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46444 | 46444 |
| FF | 40720 | 40720 |
| EBR | 190 | 190 |
| COMB | 67648 | 67648 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 97.87 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 64.59 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 74.65 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 47.12 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 108.99 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 103.92 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 104.43 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 93.70 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 78.63 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 94.13 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 47.44 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-0513-access-s18.png)

<!-- figures {"COMB": 67648, "EBR": 190, "FF": 40720, "LUT4": 46444, "fmax": {"$glbnet$core_clk": 47.438331604003906, "$glbnet$sram_clk": 94.12651062011719, "$glbnet$tx_sclk": 78.63489532470703, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 93.7031478881836, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 104.427734375, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 103.91769409179688, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 108.9918212890625}, "status": "routed, timing FAILED"} -->

## Note

Added by hand. The run used one thread (the record script of this commit did
not print the thread count). It is the second routed placement of the netlist
of `2026-12-22-0511-access-s14.md`.
