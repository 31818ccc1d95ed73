# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 05:13 UTC from commit aea5efdfcfc4 with these files modified: rtl/sram/sram_core.sv.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1247 s.

This was a trial run. These files replaced the design files of the same name: `build/b-src/sram_core.sv`.

Trial: sram_core.sv without WRITE_STAGE on the read-data FIFO, with its far-side test and write-side reset through registers of their own and the queue room selected by head_take.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 520 s (input hash 33bf50447803).

| Cell | Count |
|---|---:|
| LUT4 | 40,831 |
| CCU2C | 5,074 |
| TRELLIS_FF | 37,161 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 55,959 | 83,640 | 66.9 % |
| FF | TRELLIS_FF | 36,945 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 59.97 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 131.51 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 761.61 | pass |
| `$glbnet$tx_sclk` | 140.02 | 127.60 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 133.08 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 148.59 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 156.35 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 121.64 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74587       2       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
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
1    rx_sclk[i]         core_clk           path       40     0    1.599    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.866    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.271    1.091     10.00  pass
6    rx_sclk[i]         core_clk           path       48     0    2.523    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.712     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.507    1.032      7.14  pass
8    rx_sclk[i]         core_clk           path      480     0    2.632    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.605    0.855      7.14  pass
10   core_clk           I/O cells          static      8     0    4.397    1.870      none  pass
11   core_clk           sram_clk           path       12     0    1.299    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.572    0.856     10.00  pass
13   sram_clk           core_clk           path        8     0    1.293    0.706     10.00  pass
14   core_clk           sram_clk           path        8     0    1.551    0.712      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.851      7.50  pass
15   sram_clk           core_clk           path        3     0    1.496    0.851     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.052    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.793    0.848     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.532    0.848      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.837    0.852     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.699    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.548    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.889    1.080      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.885    0.779      7.14  pass
22   Host pads          core_clk           path        3     0    3.278    2.362     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.617    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.215    2.632      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5193 of 74587 endpoints fail, worst slack -6.676 ns
 count worst ns levels  start module -> end module
   278   -6.676     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    42   -6.382     11  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_engine.u_cmd
   567   -5.642      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
     2   -5.529     11  u_core.u_downlink.g_port[3].u_sched -> u_core.u_downlink.g_port[0].u_sched
   141   -5.485      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine.g_port[0].u_unpack
   169   -5.367      9  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[3].u_unpack
    14   -5.358     11  u_core.u_downlink.g_port[3].u_sched -> u_core
   264   -5.345     11  u_core.u_downlink.g_port[3].u_sched -> u_core.u_qm.u_engine

clock sram_clk, period 7.500 ns: 1 of 2344 endpoints fail, worst slack -0.104 ns
 count worst ns levels  start module -> end module
     1   -0.104      0  u_core.u_sram.u_slice_b.g_stage[2].u_reset -> u_core.u_sram.u_slice_b.g_stage[2].g_control.u_control

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.187 ns

clock tx_sclk, period 7.142 ns: 36 of 9850 endpoints fail, worst slack -0.695 ns
 count worst ns levels  start module -> end module
    26   -0.695      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo
     1   -0.397      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     3   -0.127      2  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx
     6   -0.062      2  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_data_fifo

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 4 of 3015 endpoints fail, worst slack -0.372 ns
 count worst ns levels  start module -> end module
     4   -0.372      5  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.412 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.746 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 30 of 3015 endpoints fail, worst slack -1.079 ns
 count worst ns levels  start module -> end module
    30   -1.079      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0446-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40831 | 40831 |
| FF | 37161 | 37161 |
| EBR | 151 | 151 |
| COMB | 55959 | 55959 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 125.28 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 103.20 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 61.30 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 121.64 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 156.35 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 148.59 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 133.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 761.61 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 127.60 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 131.51 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.97 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0513-transit-s3.png)

<!-- figures {"COMB": 55959, "EBR": 151, "FF": 37161, "LUT4": 40831, "fmax": {"$glbnet$core_clk": 59.96641540527344, "$glbnet$sram_clk": 131.50973510742188, "$glbnet$sram_pin_clk": 761.6146240234375, "$glbnet$tx_sclk": 127.59984588623047, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 133.0849151611328, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 148.58840942382812, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 156.34771728515625, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 121.63970947265625}, "status": "routed, timing FAILED"} -->
