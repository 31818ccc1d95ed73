# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 23:08 UTC from commit ebf562a93213, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=7200`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: routed, timing FAILED, after 1139 s.

committed tree ebf562a

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 451 s (input hash 3ab69332754f).

| Cell | Count |
|---|---:|
| LUT4 | 39,674 |
| CCU2C | 4,825 |
| TRELLIS_FF | 32,554 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,930 | 83,640 | 68.1 % |
| FF | TRELLIS_FF | 32,338 | 83,640 | 38.7 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 56.62 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 80.79 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 87.78 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 104.76 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 77.56 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 96.08 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 99.84 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-21-1939-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39420 | 39674 |
| FF | 32732 | 32554 |
| EBR | 151 | 151 |
| COMB | 56604 | 56930 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 118.95 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 68.00 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 66.23 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 53.40 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 99.84 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 96.08 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 77.56 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 104.76 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 87.78 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 80.79 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.62 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-21-2308-transit-s1.png)

<!-- figures {"COMB": 56930, "EBR": 151, "FF": 32554, "LUT4": 39674, "fmax": {"$glbnet$core_clk": 56.61552429199219, "$glbnet$sram_clk": 80.78849029541016, "$glbnet$tx_sclk": 87.78089904785156, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 104.75592041015625, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 77.56147003173828, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 96.07994079589844, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 99.84025573730469}, "status": "routed, timing FAILED"} -->
