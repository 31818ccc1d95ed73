# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 14:52 UTC from commit 76394edfb4b5, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=2100`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: routed, timing FAILED, after 1346 s.

Run from the committed tree, with the register bus pipelined per unit, the queue manager's WRED product registered and the SRAM control outputs leaving their output registers directly.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 592 s (input hash fc78e3fd90e7).

| Cell | Count |
|---|---:|
| LUT4 | 41,930 |
| CCU2C | 4,539 |
| TRELLIS_FF | 32,098 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 57,966 | 83,640 | 69.3 % |
| FF | TRELLIS_FF | 32,098 | 83,640 | 38.4 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 45.84 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 84.36 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 88.44 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 99.94 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 85.79 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 108.31 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 91.02 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-21-1417-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41781 | 41930 |
| FF | 31736 | 32098 |
| EBR | 151 | 151 |
| COMB | 57825 | 57966 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 95.17 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 76.55 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 73.51 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 42.43 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 91.02 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 108.31 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 85.79 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 99.94 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 88.44 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 84.36 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 45.84 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-21-1452-transit-s1.png)

<!-- figures {"COMB": 57966, "EBR": 151, "FF": 32098, "LUT4": 41930, "fmax": {"$glbnet$core_clk": 45.8358154296875, "$glbnet$sram_clk": 84.35971069335938, "$glbnet$tx_sclk": 88.44078826904297, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 99.9400405883789, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 85.78536987304688, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 108.30715942382812, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 91.01665496826172}, "status": "routed, timing FAILED"} -->
