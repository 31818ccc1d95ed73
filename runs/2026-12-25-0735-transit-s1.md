# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 07:35 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1506 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 504 s (input hash b408623e5286).

| Cell | Count |
|---|---:|
| LUT4 | 40,440 |
| CCU2C | 4,999 |
| TRELLIS_FF | 37,455 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,376 | 83,640 | 66.2 % |
| FF | TRELLIS_FF | 37,239 | 83,640 | 44.5 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 58.18 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 137.25 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 716.33 | pass |
| `$glbnet$tx_sclk` | 140.02 | 143.33 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 146.43 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 159.69 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 152.07 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 161.86 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75259       0        94       394  pass
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10026       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       2       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.350    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.579    0.715      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.297    0.897     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.153    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.270    0.877     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.342    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    3.107    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    3.064    0.996      7.14  pass
10   core_clk           I/O cells          static      8     0    4.292    1.646      none  pass
11   core_clk           sram_clk           path       12     0    1.773    0.712      7.50  pass
12   sram_clk           core_clk           path       12     0    1.298    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.110    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.166    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.593    0.845      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.712     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.241    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.593    0.717     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.519    0.717      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.526    0.851     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.665    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.435    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.623    0.877      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.348    0.772      7.14  pass
22   Host pads          core_clk           path        3     0    3.183    2.545     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.666    0.641    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.631    1.688      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5704 of 75259 endpoints fail, worst slack -7.188 ns
 count worst ns levels  start module -> end module
    77   -7.188     11  u_core.u_qm.u_state -> u_core.u_qm.u_packer
     3   -7.170     11  u_core.u_qm.u_state -> u_core.u_downlink.g_port[0].u_sched
   122   -7.102     11  u_core.u_qm.u_state -> u_core.u_sram
   356   -6.904      9  u_core.u_downlink.g_port[3] -> u_core.u_qm.u_engine
     1   -5.966     11  u_core.u_qm.u_state -> u_core.u_qm.u_decision
    32   -5.820      9  u_core.u_qm.u_state -> u_core.u_qm.u_tail.u_ram
    28   -5.774      9  u_core.u_qm.u_state -> u_core
    14   -5.771     10  u_core.u_downlink.g_port[3].u_sched -> u_core

clock sram_clk, period 7.500 ns: 0 of 2344 endpoints fail, worst slack 0.214 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.104 ns

clock tx_sclk, period 7.142 ns: 0 of 10026 endpoints fail, worst slack 0.165 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.313 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.880 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.566 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.964 ns
```

## Change

The figures below compare this run with 2026-12-25-0734-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40440 | 40440 |
| FF | 37455 | 37455 |
| EBR | 151 | 151 |
| COMB | 55376 | 55376 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 139.61 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 112.78 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 48.61 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 161.86 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 152.07 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 159.69 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 146.43 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 716.33 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 143.33 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 137.25 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.18 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0735-transit-s1.png)

<!-- figures {"COMB": 55376, "EBR": 151, "FF": 37455, "LUT4": 40440, "fmax": {"$glbnet$core_clk": 58.18012619018555, "$glbnet$sram_clk": 137.24952697753906, "$glbnet$sram_pin_clk": 716.3323364257812, "$glbnet$tx_sclk": 143.3280792236328, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 146.434326171875, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 159.69338989257812, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 152.068115234375, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 161.86468505859375}, "status": "routed, timing FAILED"} -->
