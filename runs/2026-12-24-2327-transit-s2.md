# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-24 23:27 UTC from commit 4933aa29df60, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1545 s.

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
| `$glbnet$core_clk` | 100.00 | 61.43 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 111.73 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 703.23 | pass |
| `$glbnet$tx_sclk` | 140.02 | 129.80 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 145.03 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 159.01 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 140.00 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 154.68 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74591       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       1       -72       228  FAIL
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.356    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.600    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.153    0.717     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.565    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.370    0.858     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.750    0.896      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.458    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.216    0.808      7.14  pass
10   core_clk           I/O cells          static      8     0    3.960    2.467      none  pass
11   core_clk           sram_clk           path       12     0    1.331    0.857      7.50  pass
12   sram_clk           core_clk           path       12     0    1.531    0.712     10.00  pass
13   sram_clk           core_clk           path        8     0    1.445    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.411    0.706      7.50  pass
15   core_clk           sram_clk           path        3     0    1.061    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.288    0.852     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.806    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.881    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.569    0.895      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.298    0.849     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.558    0.777     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.636    0.858     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.584    1.106      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.267    1.402      7.14  pass
22   Host pads          core_clk           path        3     0    2.927    2.126     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.892    0.808    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.745    2.631      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5414 of 74591 endpoints fail, worst slack -6.279 ns
 count worst ns levels  start module -> end module
   461   -6.279     13  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine
   112   -6.230      9  u_core.u_downlink.g_port[0].u_rewrite -> u_core.u_qm.u_engine
    58   -5.979      9  u_core.u_qm.u_tail -> u_core.u_qm.u_packer
    36   -5.835     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_tail
   406   -5.517      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   165   -5.484      9  u_core.u_downlink.g_port[2].u_rewrite -> u_core.u_qm.u_engine.g_port[3].u_unpack
     2   -5.380     10  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
    29   -5.351     11  u_core.u_downlink.g_port[0].u_sched -> u_core.u_downlink.g_port[0].u_sched

clock sram_clk, period 7.500 ns: 4 of 2416 endpoints fail, worst slack -1.450 ns
 count worst ns levels  start module -> end module
     1   -1.450      4  (top) -> u_core.u_sram.u_sram_core
     1   -0.269      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_cmd
     1   -0.145      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.097      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 6.078 ns

clock tx_sclk, period 7.142 ns: 4 of 9850 endpoints fail, worst slack -0.562 ns
 count worst ns levels  start module -> end module
     4   -0.562      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.247 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.853 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 2 of 3015 endpoints fail, worst slack -0.001 ns
 count worst ns levels  start module -> end module
     2   -0.001      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.677 ns
```

## Change

The figures below compare this run with 2026-12-24-2052-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40937 | 40779 |
| FF | 36806 | 37195 |
| EBR | 151 | 151 |
| COMB | 56995 | 55915 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 135.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 110.13 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 55.27 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 154.68 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 140.00 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 159.01 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 145.03 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 703.23 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 129.80 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 111.73 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 61.43 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-2327-transit-s2.png)

<!-- figures {"COMB": 55915, "EBR": 151, "FF": 37195, "LUT4": 40779, "fmax": {"$glbnet$core_clk": 61.428836822509766, "$glbnet$sram_clk": 111.73184967041016, "$glbnet$sram_pin_clk": 703.23486328125, "$glbnet$tx_sclk": 129.80270385742188, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 145.0326385498047, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 159.00779724121094, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 139.9971923828125, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 154.6790313720703}, "status": "routed, timing FAILED"} -->
