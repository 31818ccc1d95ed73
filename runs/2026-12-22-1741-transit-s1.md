# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 17:41 UTC from commit aeb39b8bbf77 with these files modified: constraints/ebr_access.txt, flow/ebr_rows.py, flow/floorplan.py, rtl/shell/router_core.sv, rtl/shell/router_top.sv, constraints/ebr_table.txt, constraints/regions.tsv, flow/region_check.py, flow/regions.py, flow/route_delay.py.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=7200 PNR_THREADS=1 PNR_FLAGS='--write /var/cache/goderich-scratch/floorplan/build/flow/transit/routed-ebr-s1.json' PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 920 s.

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
| `$glbnet$core_clk` | 100.00 | 47.29 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 100.29 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 116.60 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 109.69 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 125.83 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 126.73 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 131.06 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-22-0417-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39241 | 121 |
| FF | 32554 | 101 |
| EBR | 151 | 2 |
| COMB | 56521 | 57278 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 110.79 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 102.02 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 82.04 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 44.87 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 131.06 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 126.73 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 125.83 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 109.69 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 116.60 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 100.29 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 47.29 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-22-1741-transit-s1.png)

<!-- figures {"COMB": 57278, "EBR": 2, "FF": 101, "LUT4": 121, "fmax": {"$glbnet$core_clk": 47.28579330444336, "$glbnet$sram_clk": 100.29084777832031, "$glbnet$tx_sclk": 116.60447692871094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 109.68521118164062, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 125.83364868164062, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 126.72665405273438, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 131.0615997314453}, "status": "routed, timing FAILED"} -->

## Note

Added by hand. This run placed the kept netlist of the floorplan (the modules
of the `keep` line of `constraints/regions.tsv`) without the regions, with
every block RAM locked by the table: `SYNTH_KEEP` held that list and
`EBR_SPEC=constraints/ebr_table.txt`, which the command line above does not
show, and `mk/flow.mk` carried the floorplan lines. The synthesis table
above shows the first module of the kept netlist's statistics, not the
design. The design totals were 39,966 LUT4, 4,838 CCU2C, 33,069 flip-flops,
151 DP16KD and 4 MULT18X18D. The comparison with the run without the table is
in `2026-12-22-1615-floorplan.md`.
