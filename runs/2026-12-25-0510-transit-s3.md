# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 05:10 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/qm/qm_packer.sv, rtl/qm/qm_unpack.sv.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1559 s.

Trial: unpack take flags, packer byte placement and downlink read selects on aea5efd, uncommitted.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 1072 s (input hash aa5c5e4d47db).

| Cell | Count |
|---|---:|
| LUT4 | 41,233 |
| CCU2C | 4,993 |
| TRELLIS_FF | 37,212 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 56,157 | 83,640 | 67.1 % |
| FF | TRELLIS_FF | 36,996 | 83,640 | 44.2 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 59.23 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 106.53 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 513.08 | pass |
| `$glbnet$tx_sclk` | 140.02 | 138.22 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 128.70 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 165.98 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 131.10 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 133.26 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74633       0        63       363  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.567    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.650    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.310    1.085     10.00  pass
6    rx_sclk[i]         core_clk           path       35     0    2.792    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.110    0.849     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.135    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path      493     0    2.396    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.357    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    4.951    1.764      none  pass
11   core_clk           sram_clk           path       12     0    2.051    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.299    0.845     10.00  pass
13   sram_clk           core_clk           path        8     0    1.307    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.287    0.715      7.50  pass
15   core_clk           sram_clk           path        3     0    1.293    0.706      7.50  pass
15   sram_clk           core_clk           path        3     0    1.286    0.715     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.539    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.806    0.706     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.293    0.717      7.14  pass
18   tx_sclk            core_clk           path        8     0    2.054    0.852     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.618    0.870     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.780    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.658    1.074      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.033    1.035      7.14  pass
22   Host pads          core_clk           path        3     0    3.432    2.401     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.731    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.426    2.750      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 4753 of 74633 endpoints fail, worst slack -6.883 ns
 count worst ns levels  start module -> end module
   815   -6.883      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
     6   -6.726     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
     6   -6.425     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[2].u_sched
   316   -6.388     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   128   -6.047      8  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[2].u_unpack
    14   -6.016     11  u_core.u_qm.u_engine -> u_core
     2   -5.887     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[3].u_sched
    57   -5.856     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd

clock sram_clk, period 7.500 ns: 7 of 2416 endpoints fail, worst slack -1.887 ns
 count worst ns levels  start module -> end module
     1   -1.887      8  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     4   -0.409      2  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.062      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.014      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.551 ns

clock tx_sclk, period 7.142 ns: 2 of 9850 endpoints fail, worst slack -0.093 ns
 count worst ns levels  start module -> end module
     1   -0.093      3  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx
     1   -0.011      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 13 of 3015 endpoints fail, worst slack -0.628 ns
 count worst ns levels  start module -> end module
    13   -0.628      5  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.117 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.486 ns
 count worst ns levels  start module -> end module
     1   -0.486      1  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 5 of 3015 endpoints fail, worst slack -0.362 ns
 count worst ns levels  start module -> end module
     5   -0.362      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0509-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41233 | 41233 |
| FF | 37212 | 37212 |
| EBR | 151 | 151 |
| COMB | 56157 | 56157 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 133.80 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 96.13 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 59.47 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 133.26 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 131.10 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 165.98 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 128.70 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 513.08 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 138.22 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 106.53 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 59.23 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0510-transit-s3.png)

<!-- figures {"COMB": 56157, "EBR": 151, "FF": 37212, "LUT4": 41233, "fmax": {"$glbnet$core_clk": 59.23118209838867, "$glbnet$sram_clk": 106.53030395507812, "$glbnet$sram_pin_clk": 513.0836181640625, "$glbnet$tx_sclk": 138.2169952392578, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 128.70013427734375, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 165.97509765625, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 131.09596252441406, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 133.2622528076172}, "status": "routed, timing FAILED"} -->
