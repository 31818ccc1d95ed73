# Place and Route, Access Variant, Seed 14

Written by flow/run_record.py on 2026-12-22 05:11 UTC from commit 48fd5a52afe8, work tree clean.
Command: `make pnr VARIANT=access SEED=14 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=9000 PNR_FLAGS='--router2-heatmap build/heat/s14/h' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 2442 s.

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
| `$glbnet$core_clk` | 100.00 | 52.87 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 92.17 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 80.42 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 107.03 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 104.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 110.90 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 90.77 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-22-0018-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46888 | 46444 |
| FF | 40720 | 40720 |
| EBR | 190 | 190 |
| COMB | 68134 | 67648 |
| Status | failed: ebr_rows: 24 blocks into row 82, X35 to X89 | routed, timing FAILED |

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

![Placed cells](2026-12-22-0511-access-s14.png)

<!-- figures {"COMB": 67648, "EBR": 190, "FF": 40720, "LUT4": 46444, "fmax": {"$glbnet$core_clk": 52.87368392944336, "$glbnet$sram_clk": 92.17439270019531, "$glbnet$tx_sclk": 80.42464447021484, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 107.03199768066406, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 104.04744720458984, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 110.90162658691406, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 90.76880645751953}, "status": "routed, timing FAILED"} -->

## Note

Added by hand. This is the first routed access image. The record script of
this commit did not yet print the thread count; the run used one thread. The
static placer's refinement took 730 s and router2 reached a legal route at
its 153rd iteration after 949 s, with each net's search box widened by six
tiles (`runs/2026-12-21-2330-access-routing.md`, section 3). Seed 18 of the
same netlist also routed (`2026-12-22-0513-access-s18.md`), and sixteen other
seeds of it (10 to 27) did not. `ecppack` turned the routed configuration into a
2.37 MB bitstream, which is not kept.

Every clock misses its target, and routing takes most of each limiting path:

| Clock | Fmax MHz | Limiting path | Logic ns | Routing ns |
|---|---:|---|---:|---|
| `core_clk` | 52.87 | queue manager: pending dequeue flag through the tail-RAM client choice to the head RAM's output register | 2.75 | 16.17 |
| `sram_clk` | 92.17 | SRAM controller: write-buffer valid flag to the tristate input of an SRAM A data pad, from X108 Y35 to the top edge | 0.77 | 10.08 |
| `tx_sclk` | 80.42 | downlink 0 framer: word take into its load enable | 2.12 | 10.31 |
| `rx_sclk`, uplink 3 | 90.77 | deframer writer-ready flag into the frame-end decode | 1.92 | 9.10 |

The plan's three risks stand as follows on this image.

- The twelve ODDRX2F cells take ECLK from ECLKSYNCB cells fed by the
  transmit PLL, with the ECLK bridge for bank 7, and all sixteen LVDS
  outputs (four downlinks of three lanes, four uplink credit lines) sit on
  A/B pairs. They pack, place, route and pass ecppack. The transmit timing
  of these cells is not analysed by nextpnr.
- The SRAM interfaces use I/O-cell registers and a forwarded clock at
  133.33 MHz, with the written budget of the SRAM controller chapter,
  section 5, whose assumed figures are marked there. The internal
  `sram_clk` paths reach 92.17 MHz here against 133.33 MHz, and the I/O
  timing itself is the budget's, not a routed figure.
- The access tries and the shell fit: 80.9 % of the logic cells and 190 of
  208 block RAMs, and the design routes, but only on some placements.
