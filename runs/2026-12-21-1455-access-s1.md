# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 14:55 UTC from commit 6e31d2cdec6e, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=3600`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: stopped at the wall-clock limit of 3600 s, after 3600 s.

This was a trial run. These files replaced the design files of the same name: trial copies of `sram_ctrl.sv` and `sram_oreg.sv`, not committed, whose SRAM control outputs leave their ODDRX1F cells directly. The placer finished and the router (router2) had about 29,500 overused wires after 8 iterations when the limit stopped it, so the access image at 92.6 % of the logic cells did not route within an hour.

Run from commit 6e31d2c with the register bus pipelined per unit. The SRAM control outputs leave their ODDRX1F cells directly, from a trial copy of sram_ctrl.sv and sram_oreg.sv that builds those cells without their reset, because the committed controller inverts them after the cell and does not pack.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 878 s (input hash 50e78dccd9e1).

| Cell | Count |
|---|---:|
| LUT4 | 55,974 |
| CCU2C | 5,968 |
| TRELLIS_FF | 41,075 |
| DP16KD | 185 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 76,836 | 83,640 | 91.9 % |
| FF | TRELLIS_FF | 41,075 | 83,640 | 49.1 % |
| EBR | DP16KD | 185 | 208 | 88.9 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Change

The figures below compare this run with 2026-12-21-1337-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 56072 | 55974 |
| FF | 40130 | 41075 |
| EBR | 185 | 185 |
| COMB | 77030 | 76836 |
| Status | stopped at the wall-clock limit of 2400 s | stopped at the wall-clock limit of 3600 s |

## Report Lines

```
Info: Strict legalising 517 cells...
Info: HPWL after legalise: 607028.437500 (delta: 219789.906250)
Info: Strict legalising 73962 cells...
Info: HPWL after legalise: 724004.000000 (delta: 120292.125000)
Info: SA placement time 1479.57s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 72.63 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 74.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 131.30 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 117.38 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 65.84 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 66.63 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 35.44 MHz (FAIL at 100.00 MHz)
Info:     iter=7 wires=1467398 overused=29653 overuse=30558 archfail=NA
Info:     iter=8 wires=1475775 overused=29501 overuse=30408 archfail=NA
Info:     iter=9 wires=1483709 overused=30338 overuse=31407 archfail=NA
```

## Placement

![Placed cells](2026-12-21-1455-access-s1.png)

<!-- figures {"COMB": 76836, "EBR": 185, "FF": 41075, "LUT4": 55974, "status": "stopped at the wall-clock limit of 3600 s"} -->
