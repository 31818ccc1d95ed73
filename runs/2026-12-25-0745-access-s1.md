# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 07:45 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2068 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 703 s (input hash 8a01eae4a450).

| Cell | Count |
|---|---:|
| LUT4 | 47,476 |
| CCU2C | 6,287 |
| TRELLIS_FF | 48,217 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,928 | 83,640 | 80.0 % |
| FF | TRELLIS_FF | 48,001 | 83,640 | 57.4 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 55.40 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 127.18 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 581.06 | pass |
| `$glbnet$tx_sclk` | 140.02 | 100.55 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 137.21 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 141.36 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 121.77 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 139.04 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101166       2       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                10054       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.536    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.912    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.533    1.260     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.098    0.856     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.312    0.856     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.558    1.061      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    3.127    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.399    0.824      7.14  pass
10   core_clk           I/O cells          static      8     0    4.566    3.177      none  pass
11   core_clk           sram_clk           path       12     0    1.825    0.717      7.50  pass
12   sram_clk           core_clk           path       12     0    1.546    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.571    1.032     10.00  pass
14   core_clk           sram_clk           path        8     0    1.088    0.857      7.50  pass
15   core_clk           sram_clk           path        3     0    1.277    0.856      7.50  pass
15   sram_clk           core_clk           path        3     0    2.331    1.061     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.283    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.055    0.844     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.830    0.889      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.407    0.717     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.684    0.857     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.586    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.917    1.067      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.284    0.769      7.14  pass
22   Host pads          core_clk           path        3     0    3.840    2.502     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.389    0.803    period  pass
24   sram_clk           sram_pin_clk       path        6     0    6.201    3.254      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6620 of 101166 endpoints fail, worst slack -8.052 ns
 count worst ns levels  start module -> end module
    14   -8.052     11  u_core.u_qm.u_engine -> u_core
    45   -7.370     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
    11   -7.370     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
     1   -7.105     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd
  1007   -6.571     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   336   -6.534      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
     1   -6.170     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
     2   -6.118     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched

clock sram_clk, period 7.500 ns: 13 of 2344 endpoints fail, worst slack -0.363 ns
 count worst ns levels  start module -> end module
     1   -0.363      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[22]
     1   -0.363      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[25]
     8   -0.178      0  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.140      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.137      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[24]
     1   -0.050      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[27]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.779 ns

clock tx_sclk, period 7.142 ns: 49 of 10054 endpoints fail, worst slack -2.803 ns
 count worst ns levels  start module -> end module
     3   -2.803      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx
     1   -1.158      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_meta_fifo.u_wr_ready_sync
     4   -0.940      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_meta_fifo.u_wr_gray_sync
    16   -0.892      4  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
    11   -0.749      1  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_meta_fifo
    14   -0.379      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 17 of 3015 endpoints fail, worst slack -0.146 ns
 count worst ns levels  start module -> end module
    17   -0.146      4  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.068 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 56 of 3015 endpoints fail, worst slack -1.070 ns
 count worst ns levels  start module -> end module
    43   -1.070      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.407      0  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx.u_reader_sync
     4   -0.209      0  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx.u_reader_frames_sync
     8   -0.025      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.050 ns
 count worst ns levels  start module -> end module
     1   -0.050      3  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0745-access-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47476 | 47476 |
| FF | 48217 | 48217 |
| EBR | 190 | 190 |
| COMB | 66928 | 66928 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 105.56 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.54 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 57.29 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 139.04 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 121.77 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 141.36 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 137.21 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 581.06 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 100.55 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 127.18 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.40 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0745-access-s1.png)

<!-- figures {"COMB": 66928, "EBR": 190, "FF": 48217, "LUT4": 47476, "fmax": {"$glbnet$core_clk": 55.39552307128906, "$glbnet$sram_clk": 127.17792510986328, "$glbnet$sram_pin_clk": 581.0575561523438, "$glbnet$tx_sclk": 100.55304718017578, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 137.21185302734375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 141.36273193359375, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 121.77301788330078, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 139.0433807373047}, "status": "routed, timing FAILED"} -->
