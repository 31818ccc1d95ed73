# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 18:16 UTC from commit 5eda54ceb1eb with these files modified: flow/io_cells.v, rtl/lookup/lookup.sv, rtl/lookup/lookup.vlt, rtl/lookup/lookup_bram.sv, rtl/lookup/lookup_check.sv, rtl/lookup/lookup_ffnodes.sv, rtl/lookup/lookup_leaf.sv, rtl/lookup/lookup_ram.sv, rtl/lookup/lookup_table.sv, rtl/qm/qm.sv, rtl/qm/qm_ecc_ram.sv, rtl/qm/qm_reader.sv, rtl/qm/qm_shared_ram.sv, rtl/qm/qm_state.sv, rtl/sram/sram_ctrl.sv, rtl/sram/sram_dq_pad.sv.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=10800`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: failed: exit status 143, after 3417 s.

Work tree holding the changes later committed as 253e1b3 to a6c326a, with the queue manager of its previous checkpoint (the later head-data fix was not in it) and the downlink of 5eda54c: the queue manager, access lookup and SRAM controller reworked for size. The run was stopped by hand in the 14th router2 iteration. The overused wires fell to 20,436 at iteration 8 and then rose every iteration, to 23,653 at iteration 13, so at 80.4 % of the logic cells the router still does not converge. The transit image of the same tree, at 65.4 %, routed in 91 iterations.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 722 s (input hash d4e9d7aad395).

| Cell | Count |
|---|---:|
| LUT4 | 46,809 |
| CCU2C | 5,538 |
| TRELLIS_FF | 40,617 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,241 | 83,640 | 80.4 % |
| FF | TRELLIS_FF | 40,401 | 83,640 | 48.3 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Change

The figures below compare this run with 2026-12-21-1455-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 55974 | 46809 |
| FF | 41075 | 40617 |
| EBR | 185 | 190 |
| COMB | 76836 | 67241 |
| Status | stopped at the wall-clock limit of 3600 s | failed: exit status 143 |

## Report Lines

```
Info: Strict legalising 522 cells...
Info: HPWL after legalise: 587127.437500 (delta: 226858.968750)
Info: Strict legalising 67561 cells...
Info: HPWL after legalise: 608508.000000 (delta: 71929.187500)
Info: SA placement time 866.54s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 71.14 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 111.73 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 78.28 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 88.59 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 74.16 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 68.81 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 40.52 MHz (FAIL at 100.00 MHz)
Info:     iter=11 wires=1351806 overused=22033 overuse=22920 archfail=NA
Info:     iter=12 wires=1355384 overused=22898 overuse=23820 archfail=NA
Info:     iter=13 wires=1359499 overused=23653 overuse=24598 archfail=NA
```

## Placement

![Placed cells](2026-12-21-1816-access-s1.png)

<!-- figures {"COMB": 67241, "EBR": 190, "FF": 40617, "LUT4": 46809, "status": "failed: exit status 143"} -->
