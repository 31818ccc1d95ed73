# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-24 08:11 UTC from commit d069c2ca5b91, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1021 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 285 s (input hash 8c6058641211).

| Cell | Count |
|---|---:|
| LUT4 | 40,537 |
| CCU2C | 4,686 |
| TRELLIS_FF | 36,632 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 57,461 | 83,640 | 68.7 % |
| FF | TRELLIS_FF | 36,416 | 83,640 | 43.5 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 61.50 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 122.25 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 564.65 | pass |
| `$glbnet$tx_sclk` | 140.02 | 145.10 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 171.03 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 160.95 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 111.73 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 119.19 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74313       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.596    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    2.060    0.713      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.890    1.032     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    2.682    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.777     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.592    0.926      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.848    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.365    0.845      7.14  pass
10   core_clk           I/O cells          static      8     0    4.928    1.104      none  pass
11   core_clk           sram_clk           path       12     0    2.517    0.717      7.50  pass
12   sram_clk           core_clk           path       12     0    1.520    0.844     10.00  pass
13   sram_clk           core_clk           path        8     0    1.332    0.852     10.00  pass
14   core_clk           sram_clk           path        8     0    1.320    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    1.589    1.026      7.50  pass
15   sram_clk           core_clk           path        3     0    2.305    0.858     10.00  pass
16   core_clk           tx_sclk            path       60     0    3.554    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.103    0.717     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.162    0.884      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.331    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.191    0.715     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.576    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.075    1.583      7.14  pass
21   Credit pad         tx_sclk            path        4     0    4.227    1.485      7.14  pass
22   Host pads          core_clk           path        3     0    4.336    3.033     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.008    0.620    period  pass
24   sram_clk           sram_pin_clk       path        6     0    6.463    2.932      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5802 of 74313 endpoints fail, worst slack -6.261 ns
 count worst ns levels  start module -> end module
    66   -6.261      8  u_core.u_qm.u_counts -> u_core.u_qm
  1010   -5.646     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   264   -5.626     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[2].u_unpack
    91   -5.617     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_head.u_ram
   262   -5.419     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
     7   -5.407      9  u_core.u_qm.u_state -> u_core.u_qm
     4   -5.407      9  u_core.u_qm.u_state -> u_core.u_qm.u_profile_copy
   132   -5.407      9  u_core.u_qm.u_state -> u_core.u_qm.u_state

clock sram_clk, period 7.500 ns: 11 of 2222 endpoints fail, worst slack -0.680 ns
 count worst ns levels  start module -> end module
     1   -0.680      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[11]
     1   -0.680      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[12]
     1   -0.253      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.248      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]
     1   -0.237      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[28]
     1   -0.237      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.u_dq.g_bit[29]
     1   -0.110      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.062      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.729 ns

clock tx_sclk, period 7.142 ns: 0 of 9550 endpoints fail, worst slack 0.250 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 1.295 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.929 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 75 of 3002 endpoints fail, worst slack -1.808 ns
 count worst ns levels  start module -> end module
    75   -1.808      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 18 of 3002 endpoints fail, worst slack -1.248 ns
 count worst ns levels  start module -> end module
    18   -1.248      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-0808-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40537 | 40537 |
| FF | 36632 | 36632 |
| EBR | 151 | 151 |
| COMB | 57461 | 57461 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 140.37 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 114.61 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.51 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 119.19 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 111.73 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 160.95 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 171.03 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 564.65 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 145.10 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 122.25 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.50 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-0811-transit-s3.png)

<!-- figures {"COMB": 57461, "EBR": 151, "FF": 36632, "LUT4": 40537, "fmax": {"$glbnet$core_clk": 61.49683380126953, "$glbnet$sram_clk": 122.24938201904297, "$glbnet$sram_pin_clk": 564.6527099609375, "$glbnet$tx_sclk": 145.09576416015625, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 171.0278778076172, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 160.95285034179688, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 111.73184967041016, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 119.18950653076172}, "status": "routed, timing FAILED"} -->
