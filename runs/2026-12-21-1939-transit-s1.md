# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 19:39 UTC from commit daa71587cc72, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=4800`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: routed, timing FAILED, after 1317 s.

Queue manager with registered fetch plan and RAM outputs, one pad reset synchronizer per SRAM edge, downlink framer take and scheduler events registered, access lookup decode changes.

sram_clk rose from 65.81 to 91.92 MHz, because the pad registers of each SRAM edge now take their own reset. Its limit is now the address of SRAM A: the controller sits at (110,21) and the next address runs 6.24 ns to the top-edge pads at (6,0), so the controller's issue logic needs a register stage near each SRAM edge, or the floorplan regions that split the controller between its two edges. core_clk moved only from 46.35 to 46.89 MHz although the queue manager rose by a fifth out of context: the path (21.3 ns, 18.4 ns of it routing) runs from a reader's enable through the admission data FIFO and the state pipeline's client choice to the state RAM's output register enable, across the queue manager's spread of about 40 columns. tx_sclk rose from 71.40 to 84.40 MHz with the registered framer take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 502 s (input hash 86a19cc7b520).

| Cell | Count |
|---|---:|
| LUT4 | 39,420 |
| CCU2C | 4,792 |
| TRELLIS_FF | 32,732 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,604 | 83,640 | 67.7 % |
| FF | TRELLIS_FF | 32,516 | 83,640 | 38.9 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 46.89 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 91.92 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 84.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 101.07 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 113.82 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 85.84 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 96.67 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-21-1816-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 38249 | 39420 |
| FF | 31257 | 32732 |
| EBR | 151 | 151 |
| COMB | 54737 | 56604 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 90.33 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 74.92 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 73.10 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 45.61 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 96.67 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 85.84 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 113.82 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 101.07 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 84.40 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 91.92 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 46.89 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-21-1939-transit-s1.png)

<!-- figures {"COMB": 56604, "EBR": 151, "FF": 32732, "LUT4": 39420, "fmax": {"$glbnet$core_clk": 46.886722564697266, "$glbnet$sram_clk": 91.92021942138672, "$glbnet$tx_sclk": 84.39530944824219, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 101.07135772705078, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 113.81743621826172, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 85.8369140625, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 96.66505432128906}, "status": "routed, timing FAILED"} -->
