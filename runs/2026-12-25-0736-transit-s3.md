# Place and Route, Transit Variant, Seed 3

Written by flow/run_record.py on 2026-12-25 07:36 UTC from commit 0a45e44f3e34, work tree clean.
Command: `make pnr VARIANT=transit SEED=3 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1546 s.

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
| `$glbnet$core_clk` | 100.00 | 62.67 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 125.20 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 547.65 | pass |
| `$glbnet$tx_sclk` | 140.02 | 130.70 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 130.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 160.85 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 167.36 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 156.25 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75259       1       -72       228  FAIL
sram_clk                                                2344       0        94       394  pass
sram_pin_clk                                               6       0        96       396  pass
tx_sclk                                                10026       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       2       -72       228  FAIL
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.520    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.643    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.293    0.926     10.00  pass
6    rx_sclk[i]         core_clk           path       44     0    2.475    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.351    0.858      7.14  pass
8    rx_sclk[i]         core_clk           path      484     0    2.050    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.791    0.803      7.14  pass
10   core_clk           I/O cells          static      8     0    3.999    2.743      none  pass
11   core_clk           sram_clk           path       12     0    1.776    0.846      7.50  pass
12   sram_clk           core_clk           path       12     0    1.729    0.862     10.00  pass
13   sram_clk           core_clk           path        8     0    1.098    0.713     10.00  pass
14   core_clk           sram_clk           path        8     0    1.539    0.717      7.50  pass
15   core_clk           sram_clk           path        3     0    1.171    0.715      7.50  pass
15   sram_clk           core_clk           path        3     0    1.526    0.854     10.00  pass
16   core_clk           tx_sclk            path       60     0    2.008    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.009    0.845     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.604    0.717      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.868    0.877     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.296    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.602    0.844     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.642    1.094      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.812    1.176      7.14  pass
22   Host pads          core_clk           path        3     0    3.490    2.364     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.419    0.824    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.906    2.516      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 4773 of 75259 endpoints fail, worst slack -5.956 ns
 count worst ns levels  start module -> end module
   859   -5.956     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   146   -5.680     11  u_core.u_qm.u_link.u_ram -> u_core.u_qm.u_link.u_ram
    15   -5.251     10  u_core.u_qm.u_engine -> u_core
    14   -5.087     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
    64   -5.074     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd
     1   -5.074     10  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core.u_cmd
     2   -4.992      1  u_core.u_lookup.u_launch -> u_core.u_lookup.g_transit.u_label.u_ram.g_banked.g_bank[6]
    18   -4.805     10  u_core.u_qm.u_link.u_ram -> u_core.u_qm.u_link

clock sram_clk, period 7.500 ns: 1 of 2344 endpoints fail, worst slack -0.487 ns
 count worst ns levels  start module -> end module
     1   -0.487      0  u_core.u_sram.u_slice_a_left.g_stage[1].g_control.u_addr -> u_core.u_sram.u_slice_a_left.g_stage[2].g_control.u_addr

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.674 ns

clock tx_sclk, period 7.142 ns: 4 of 10026 endpoints fail, worst slack -0.509 ns
 count worst ns levels  start module -> end module
     4   -0.509      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 22 of 3015 endpoints fail, worst slack -0.527 ns
 count worst ns levels  start module -> end module
    22   -0.527      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.925 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 1.167 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.742 ns
```

## Change

The figures below compare this run with 2026-12-25-0736-transit-s4.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40440 | 40440 |
| FF | 37455 | 37455 |
| EBR | 151 | 151 |
| COMB | 55376 | 55376 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 141.00 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 83.60 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 65.25 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 156.25 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 167.36 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 160.85 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 130.40 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 547.65 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 130.70 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 125.20 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 62.67 MHz (FAIL at 100.00 MHz)
0 warnings, 4 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0736-transit-s3.png)

<!-- figures {"COMB": 55376, "EBR": 151, "FF": 37455, "LUT4": 40440, "fmax": {"$glbnet$core_clk": 62.67234802246094, "$glbnet$sram_clk": 125.20345306396484, "$glbnet$sram_pin_clk": 547.6451416015625, "$glbnet$tx_sclk": 130.70187377929688, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 130.3950958251953, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 160.8492889404297, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 167.364013671875, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 156.25}, "status": "routed, timing FAILED"} -->
