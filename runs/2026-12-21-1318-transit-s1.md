# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 13:18 UTC from commit 429e3e34d66c with these files modified: flow/floorplan.py, flow/report.py, flow/synth.tcl, rtl/common/secded_enc.sv, rtl/downlink/downlink.sv, rtl/downlink/downlink_sched.sv, rtl/downlink/downlink_tx.sv, rtl/ingress/ingress.sv, rtl/lookup/lookup.sv, rtl/lookup/lookup_leaf.sv, rtl/qm/qm.sv, rtl/qm/qm_reader.sv, rtl/qm/qm_state.sv, rtl/sram/sram_ctrl.sv, rtl/sram/sram_dq_pad.sv, rtl/sram/sram_oreg.sv, rtl/uplink/link_lane_rx.sv, rtl/uplink/uplink_port.sv, rtl/uplink/uplink_rx.sv, flow/region_test.py, flow/release_check.py, flow/run_record.py.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=2700`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: routed, timing FAILED, after 1557 s.

This was a trial run. These files replaced the design files of the same name: `build/flow/patch/sram_ctrl.sv`.

The SRAM control outputs were taken straight from their ODDRX1F cells in a trial copy of sram_ctrl.sv, because the committed file inverts them after the cell and does not pack. The worst core_clk path runs from the host's register-bus address flip-flop (u_core.u_host.reg_addr) to the register decode of the downlink unit, 2.54 ns of logic and 23.32 ns of routing, so the register bus must be registered near each unit. The synthesis figures were taken from the make output of this run, because a later synthesis replaced the files of the synthesis folder, and the input hash was lost with them.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 603 s (input hash none).

| Cell | Count |
|---|---:|
| LUT4 | 41,901 |
| CCU2C | 4,562 |
| TRELLIS_FF | 30,783 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 58,239 | 83,640 | 69.6 % |
| FF | TRELLIS_FF | 30,783 | 83,640 | 36.8 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 38.67 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 106.22 | FAIL |
| `$glbnet$tx_sclk` | 140.02 | 67.76 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 74.84 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 75.63 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 77.48 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 74.28 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Report Lines

```
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 99.20 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 62.34 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 77.04 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 37.88 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 74.28 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 77.48 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 75.63 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 74.84 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 67.76 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 106.22 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 38.67 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-21-1318-transit-s1.png)

<!-- figures {"COMB": 58239, "EBR": 151, "FF": 30783, "LUT4": 41901, "fmax": {"$glbnet$core_clk": 38.67424774169922, "$glbnet$sram_clk": 106.22477722167969, "$glbnet$tx_sclk": 67.75985717773438, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 74.83909606933594, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 75.62580871582031, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 77.47734069824219, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 74.27764892578125}, "status": "routed, timing FAILED"} -->
