# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-24 23:30 UTC from commit 4933aa29df60, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1723 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 483 s (input hash 944b97270fb5).

| Cell | Count |
|---|---:|
| LUT4 | 40,779 |
| CCU2C | 5,079 |
| TRELLIS_FF | 37,195 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,915 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,979 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 59.05 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 119.40 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 587.89 | pass |
| `$glbnet$tx_sclk` | 140.02 | 127.65 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 102.76 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 130.74 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 131.79 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 146.80 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.562    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.801    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.522    1.270     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    1.899    0.846     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.852     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.322    0.713      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.745    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.207    0.846      7.14  pass
10   core_clk           I/O cells          static      8     0    4.423    2.498      none  pass
11   core_clk           sram_clk           path       12     0    1.281    0.848      7.50  pass
12   sram_clk           core_clk           path       12     0    1.332    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.339    0.713     10.00  pass
14   core_clk           sram_clk           path        8     0    1.324    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.332    0.934      7.50  pass
15   sram_clk           core_clk           path        3     0    1.083    0.856     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.533    0.713      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.763    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.747    0.862      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.739    0.852     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.877    0.717     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.519    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.311    1.236      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.552    1.206      7.14  pass
22   Host pads          core_clk           path        3     0    4.148    2.524     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.966    0.789    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.466    2.099      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5496 of 74591 endpoints fail, worst slack -6.935 ns
 count worst ns levels  start module -> end module
     2   -6.935     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
    34   -6.909     10  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink
     6   -6.676     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[1].u_sched
     6   -6.445     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched
     2   -6.222     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
   631   -5.862      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
   367   -5.608     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   166   -5.490      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine.g_port[3].u_unpack

clock sram_clk, period 7.500 ns: 19 of 2416 endpoints fail, worst slack -0.875 ns
 count worst ns levels  start module -> end module
     6   -0.875      7  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.744      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd
     3   -0.296      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     9   -0.152      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.799 ns

clock tx_sclk, period 7.142 ns: 2 of 9850 endpoints fail, worst slack -0.692 ns
 count worst ns levels  start module -> end module
     2   -0.692      3  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 174 of 3015 endpoints fail, worst slack -2.589 ns
 count worst ns levels  start module -> end module
   133   -2.589      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx
    37   -1.449      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx
     4   -0.224      0  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 14 of 3015 endpoints fail, worst slack -0.507 ns
 count worst ns levels  start module -> end module
    14   -0.507      4  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 17 of 3015 endpoints fail, worst slack -0.446 ns
 count worst ns levels  start module -> end module
    17   -0.446      0  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.330 ns
```

## Change

The figures below compare this run with 2026-12-24-2328-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40779 | 40779 |
| FF | 37195 | 37195 |
| EBR | 151 | 151 |
| COMB | 55915 | 55915 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 144.68 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.79 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.50 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 146.80 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 131.79 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 130.74 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 102.76 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 587.89 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 127.65 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 119.40 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.05 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2330-transit-s4.png)

<!-- figures {"COMB": 55915, "EBR": 151, "FF": 37195, "LUT4": 40779, "fmax": {"$glbnet$core_clk": 59.04930877685547, "$glbnet$sram_clk": 119.40298461914062, "$glbnet$sram_pin_clk": 587.8894653320312, "$glbnet$tx_sclk": 127.64871215820312, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 102.76435852050781, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 130.7360382080078, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 131.7870330810547, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 146.79977416992188}, "status": "routed, timing FAILED"} -->
