# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 18:16 UTC from commit b46100e14f60, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: routed, timing FAILED, after 1596 s.

Committed tree with the reworked queue manager, access lookup and SRAM controller. The image shrank from 69.3 % to 65.4 % of the logic cells and routed in 91 router2 iterations. core_clk moved from 45.84 to 46.35 MHz, and sram_clk fell from 84.36 to 65.81 MHz although the controller now passes 177.8 MHz out of context.

The sram_clk limit is now the controller's reset: the register that releases sram_rst drives the reset of every SRAM I/O cell, and the net runs 14.64 ns from (79,35) to the top-edge pads at (6,0). The tx_sclk path (14.0 ns, 11.9 ns of it routing) runs inside downlink port 0 from the framer's word take through both of its FIFOs' read enables, with the cells spread from x = 23 to x = 88, because without floorplan regions the port's logic is drawn toward the queue manager. The core_clk path runs from a reader's FIFO pointer through the state-pipeline client choice into the link table's read address (15.9 ns, 3.4 and 5.4 ns of it on two nets). A reset tree with one synchronizer per SRAM edge and the regions of the floorplan are the fixes these paths call for.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 514 s (input hash 56206cdea6b0).

| Cell | Count |
|---|---:|
| LUT4 | 38,249 |
| CCU2C | 4,531 |
| TRELLIS_FF | 31,257 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,737 | 83,640 | 65.4 % |
| FF | TRELLIS_FF | 31,041 | 83,640 | 37.1 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 46.35 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 65.81 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 71.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 97.59 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 113.83 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 105.42 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 108.80 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-21-1452-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41930 | 38249 |
| FF | 32098 | 31257 |
| EBR | 151 | 151 |
| COMB | 57966 | 54737 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 114.13 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 56.58 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 68.15 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.67 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 108.80 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 105.42 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 113.83 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 97.59 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 71.40 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 65.81 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 46.35 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-21-1816-transit-s1.png)

<!-- figures {"COMB": 54737, "EBR": 151, "FF": 31257, "LUT4": 38249, "fmax": {"$glbnet$core_clk": 46.34994125366211, "$glbnet$sram_clk": 65.80679321289062, "$glbnet$tx_sclk": 71.40306854248047, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 97.58953857421875, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 113.83039093017578, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 105.41851043701172, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 108.80208587646484}, "status": "routed, timing FAILED"} -->
