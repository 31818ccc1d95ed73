# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-24 23:41 UTC from commit 4933aa29df60, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2352 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 680 s (input hash 748e32ba9083).

| Cell | Count |
|---|---:|
| LUT4 | 47,834 |
| CCU2C | 6,380 |
| TRELLIS_FF | 47,960 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 67,516 | 83,640 | 80.7 % |
| FF | TRELLIS_FF | 47,744 | 83,640 | 57.1 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 55.86 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 123.67 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 601.32 | pass |
| `$glbnet$tx_sclk` | 140.02 | 108.24 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 155.52 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 171.38 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 115.77 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 125.85 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              100504       2       -72       228  FAIL
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                 9878       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        96       396  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.607    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.763    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    3.410    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       56     0    2.817    0.844     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.092    0.712     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.368    0.856      7.14  pass
8    rx_sclk[i]         core_clk           path      472     0    2.425    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.500    0.802      7.14  pass
10   core_clk           I/O cells          static      8     0    4.296    2.655      none  pass
11   core_clk           sram_clk           path       12     0    1.340    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.537    0.846     10.00  pass
13   sram_clk           core_clk           path        8     0    1.306    0.845     10.00  pass
14   core_clk           sram_clk           path        8     0    1.757    0.870      7.50  pass
15   core_clk           sram_clk           path        3     0    1.083    0.849      7.50  pass
15   sram_clk           core_clk           path        3     0    1.289    0.706     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.605    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.029    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.795    0.926      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.559    0.849     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.708    0.856     10.00  pass
20   tx_sclk            core_clk           path       20     0    2.014    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.640    0.900      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.155    0.419      7.14  pass
22   Host pads          core_clk           path        3     0    4.506    3.087     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.070    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.708    2.408      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6922 of 100504 endpoints fail, worst slack -7.901 ns
 count worst ns levels  start module -> end module
    32   -7.901     12  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink
    85   -7.356     10  u_core.u_ingress -> u_core.u_ingress
     2   -7.025     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_downlink.g_port[2].u_sched
    40   -6.836     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_engine.u_cmd
    11   -6.829     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_sram.u_sram_core
    14   -6.793     10  u_core.u_downlink.g_port[2].u_sched -> u_core
     1   -6.785     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_sram.u_sram_core.u_cmd
    18   -6.754     10  u_core.u_downlink.g_port[2].u_sched -> u_core.u_qm.u_head

clock sram_clk, period 7.500 ns: 7 of 2416 endpoints fail, worst slack -0.586 ns
 count worst ns levels  start module -> end module
     1   -0.586      6  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     6   -0.335      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.837 ns

clock tx_sclk, period 7.142 ns: 441 of 9878 endpoints fail, worst slack -2.097 ns
 count worst ns levels  start module -> end module
    52   -2.097      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_data_fifo
    33   -1.400      4  u_core.u_downlink.g_port[1].u_tx -> u_core.u_downlink.g_port[1].u_tx
    29   -1.333      2  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_meta_fifo
    53   -1.048      3  u_core.u_downlink.g_port[3].u_tx -> u_core.u_downlink.g_port[3].u_tx
   274   -1.024      5  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.712 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.307 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 95 of 3015 endpoints fail, worst slack -1.496 ns
 count worst ns levels  start module -> end module
    94   -1.496      5  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx
     1   -0.127      6  (top) -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 19 of 3015 endpoints fail, worst slack -0.804 ns
 count worst ns levels  start module -> end module
    19   -0.804      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-1517-access-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 49548 | 47834 |
| FF | 47467 | 47960 |
| EBR | 190 | 190 |
| COMB | 71704 | 67516 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 91.80 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 101.71 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 51.25 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 125.85 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 115.77 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 171.38 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 155.52 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 601.32 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 108.24 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 123.67 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 55.86 MHz (FAIL at 100.00 MHz)
0 warnings, 5 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2341-access-s1.png)

<!-- figures {"COMB": 67516, "EBR": 190, "FF": 47960, "LUT4": 47834, "fmax": {"$glbnet$core_clk": 55.8628044128418, "$glbnet$sram_clk": 123.6705322265625, "$glbnet$sram_pin_clk": 601.3229370117188, "$glbnet$tx_sclk": 108.23681640625, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 155.52099609375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 171.37960815429688, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 115.76754760742188, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 125.84947967529297}, "status": "routed, timing FAILED"} -->
