# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 14:17 UTC from commit 6e31d2cdec6e, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=3000`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: routed, timing FAILED, after 1695 s.

This was a trial run. These files replaced the design files of the same name: trial copies of `sram_ctrl.sv` and `sram_oreg.sv`, not committed.

Run from commit 6e31d2c with the register bus pipelined per unit. The SRAM control outputs leave their ODDRX1F cells directly, from a trial copy of sram_ctrl.sv and sram_oreg.sv that builds those cells without their reset, because the controller of that commit inverts them after the cell and does not pack. Commit 2625ef6 later made the same change in the committed controller.

Against the first transit run (38.67 MHz) the register-bus stages moved the worst core_clk path off the bus. It now runs from the queue manager's WRED slope register through the MULT18X18D and the admission-code carry chain into the state select in one cycle (0.46 ns clock-to-out, then 15.8 ns to the carry chain's end), which commit 2625ef6 has since split by registering the product. That commit has not been placed and routed as a whole.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 534 s (input hash 3e6feb06eb82).

| Cell | Count |
|---|---:|
| LUT4 | 41,781 |
| CCU2C | 4,544 |
| TRELLIS_FF | 31,736 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 57,825 | 83,640 | 69.1 % |
| FF | TRELLIS_FF | 31,736 | 83,640 | 37.9 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 41.95 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 74.25 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 71.96 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 93.47 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 111.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 96.69 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 100.35 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Change

The figures below compare this run with 2026-12-21-1318-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41901 | 41781 |
| FF | 30783 | 31736 |
| EBR | 151 | 151 |
| COMB | 58239 | 57825 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 75.70 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 65.56 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 61.86 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 41.60 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 100.35 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 96.69 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 111.05 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 93.47 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 71.96 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 74.25 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 41.95 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-21-1417-transit-s1.png)

<!-- figures {"COMB": 57825, "EBR": 151, "FF": 31736, "LUT4": 41781, "fmax": {"$glbnet$core_clk": 41.9498291015625, "$glbnet$sram_clk": 74.25006866455078, "$glbnet$tx_sclk": 71.9631576538086, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 93.4666748046875, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 111.0494155883789, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 96.6930923461914, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 100.35122680664062}, "status": "routed, timing FAILED"} -->
