# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-22 17:58 UTC from commit aeb39b8bbf77 with these files modified: constraints/ebr_access.txt, flow/ebr_rows.py, flow/floorplan.py, rtl/shell/router_core.sv, rtl/shell/router_top.sv, constraints/ebr_table.txt, constraints/regions.tsv, flow/region_check.py, flow/regions.py, flow/route_delay.py.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=3600 PNR_THREADS=1 PNR_FLAGS='--write /var/cache/goderich-scratch/floorplan/build/flow/transit/routed-ebr-s2.json' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 927 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 345 s (input hash 1b15ff17b6f7).

| Cell | Count |
|---|---:|
| LUT4 | 121 |
| CCU2C | 15 |
| TRELLIS_FF | 101 |
| DP16KD | 2 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 57,278 | 83,640 | 68.5 % |
| FF | TRELLIS_FF | 32,853 | 83,640 | 39.3 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 46.51 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 100.77 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 117.73 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 109.34 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 115.22 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 125.28 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 115.39 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-22-1741-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 121 | 121 |
| FF | 101 | 101 |
| EBR | 2 | 2 |
| COMB | 57278 | 57278 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 103.47 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 102.71 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 88.76 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 43.91 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 115.39 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 125.28 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 115.22 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 109.34 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 117.73 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 100.77 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 46.51 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1758-transit-s2.png)

<!-- figures {"COMB": 57278, "EBR": 2, "FF": 101, "LUT4": 121, "fmax": {"$glbnet$core_clk": 46.513790130615234, "$glbnet$sram_clk": 100.76582336425781, "$glbnet$tx_sclk": 117.73015594482422, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 109.33741760253906, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 115.22064971923828, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 125.2818832397461, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 115.39348602294922}, "status": "routed, timing FAILED"} -->

## Note

Added by hand. The same setup as `2026-12-22-1741-transit-s1.md`, on seed 2:
`SYNTH_KEEP` held the `keep` list of `constraints/regions.tsv`, and
`EBR_SPEC=constraints/ebr_table.txt` locked every block RAM. The synthesis
table above shows the first module of the kept netlist's statistics, not
the design totals given in that record.
