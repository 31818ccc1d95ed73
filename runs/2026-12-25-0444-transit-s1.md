# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 04:44 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/qm/qm_packer.sv, rtl/qm/qm_unpack.sv.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 3004 s.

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
| `$glbnet$core_clk` | 100.00 | 62.66 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 111.64 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 602.05 | pass |
| `$glbnet$tx_sclk` | 140.02 | 130.16 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 129.17 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 152.21 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 124.41 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 134.86 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74633       0        94       394  pass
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
1    rx_sclk[i]         core_clk           path       40     0    1.527    0.706     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.730    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.263    1.031     10.00  pass
6    rx_sclk[i]         core_clk           path       35     0    2.858    0.713     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.527    0.870     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.331    0.860      7.14  pass
8    rx_sclk[i]         core_clk           path      493     0    2.030    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.333    1.027      7.14  pass
10   core_clk           I/O cells          static      8     0    5.116    2.262      none  pass
11   core_clk           sram_clk           path       12     0    1.455    0.777      7.50  pass
12   sram_clk           core_clk           path       12     0    1.299    0.777     10.00  pass
13   sram_clk           core_clk           path        8     0    1.312    0.867     10.00  pass
14   core_clk           sram_clk           path        8     0    1.604    0.845      7.50  pass
15   core_clk           sram_clk           path        3     0    1.771    1.029      7.50  pass
15   sram_clk           core_clk           path        3     0    1.130    0.856     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.815    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.830    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.995    0.855      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.171    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    4.599    0.713     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.598    0.845     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.532    0.940      7.14  pass
21   Credit pad         tx_sclk            path        4     0    4.253    1.406      7.14  pass
22   Host pads          core_clk           path        3     0    2.899    2.332     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.818    0.792    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.457    2.620      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 4572 of 74633 endpoints fail, worst slack -5.958 ns
 count worst ns levels  start module -> end module
    19   -5.958     12  u_core.u_qm.u_engine -> u_core.u_qm.u_head
   721   -5.734     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    13   -5.569     11  u_core.u_qm.u_engine -> u_core.u_qm.u_tail.u_ram
   115   -5.566     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine
    24   -5.542     10  u_core.u_qm.u_engine -> u_core.u_qm.u_link.u_ram
   234   -5.336      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
    57   -5.284     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_engine.u_cmd
     2   -5.208     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_downlink.g_port[1].u_sched

clock sram_clk, period 7.500 ns: 25 of 2416 endpoints fail, worst slack -1.457 ns
 count worst ns levels  start module -> end module
     3   -1.457      3  (top) -> u_core.u_sram.u_sram_core
    22   -1.212      2  (top) -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.839 ns

clock tx_sclk, period 7.142 ns: 12 of 9850 endpoints fail, worst slack -0.541 ns
 count worst ns levels  start module -> end module
    12   -0.541      0  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 20 of 3015 endpoints fail, worst slack -0.600 ns
 count worst ns levels  start module -> end module
    20   -0.600      5  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.572 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.896 ns
 count worst ns levels  start module -> end module
     1   -0.896      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 19 of 3015 endpoints fail, worst slack -0.273 ns
 count worst ns levels  start module -> end module
    19   -0.273      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0026-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40683 | 41233 |
| FF | 37115 | 37212 |
| EBR | 151 | 151 |
| COMB | 55815 | 56157 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 125.36 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 98.95 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.47 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 134.86 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 124.41 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 152.21 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 129.17 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 602.05 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 130.16 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 111.64 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 62.66 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0444-transit-s1.png)

<!-- figures {"COMB": 56157, "EBR": 151, "FF": 37212, "LUT4": 41233, "fmax": {"$glbnet$core_clk": 62.664493560791016, "$glbnet$sram_clk": 111.64452362060547, "$glbnet$sram_pin_clk": 602.0469360351562, "$glbnet$tx_sclk": 130.15748596191406, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 129.16558837890625, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 152.20700073242188, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 124.4090576171875, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 134.8617706298828}, "status": "routed, timing FAILED"} -->
