# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 05:09 UTC from commit aea5efdfcfc4 with these files modified: rtl/downlink/downlink.sv, rtl/qm/qm_packer.sv, rtl/qm/qm_unpack.sv.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1527 s.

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
| `$glbnet$core_clk` | 100.00 | 62.30 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 114.73 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 445.04 | pass |
| `$glbnet$tx_sclk` | 140.02 | 138.91 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 132.05 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 154.42 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 135.65 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 121.51 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74633       0        94       394  pass
sram_clk                                                2416       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                 9850       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3015       2       -72       228  FAIL
u_core.u_uplink.g_port[1].u_port.rx_sclk                3015       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3015       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                3015       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.583    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.562    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.133    1.160     10.00  pass
6    rx_sclk[i]         core_clk           path       35     0    2.145    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.315    0.851     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.390    0.713      7.14  pass
8    rx_sclk[i]         core_clk           path      493     0    2.359    0.706     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.530    0.645      7.14  pass
10   core_clk           I/O cells          static      8     0    5.820    1.880      none  pass
11   core_clk           sram_clk           path       12     0    1.299    0.717      7.50  pass
12   sram_clk           core_clk           path       12     0    1.522    0.845     10.00  pass
13   sram_clk           core_clk           path        8     0    1.303    0.851     10.00  pass
14   core_clk           sram_clk           path        8     0    1.800    0.844      7.50  pass
15   core_clk           sram_clk           path        3     0    1.314    0.873      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.849     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.599    0.706      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.801    0.717     10.00  pass
18   core_clk           tx_sclk            path        8     0    1.645    1.043      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.299    0.715     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.593    0.851     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.332    0.706     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.707    1.122      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.340    0.774      7.14  pass
22   Host pads          core_clk           path        3     0    2.734    1.658     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.731    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    5.597    2.445      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5237 of 74633 endpoints fail, worst slack -6.051 ns
 count worst ns levels  start module -> end module
   913   -6.051      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
   140   -5.174      8  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[2].u_unpack
   141   -5.023      7  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[1].u_unpack
    11   -5.016     11  u_core.u_qm.u_engine -> u_core.u_sram.u_sram_core
   219   -4.924      7  u_core.u_qm.u_head -> u_core.u_qm.u_engine.g_port[3].u_unpack
   282   -4.913     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    14   -4.891     11  u_core.u_qm.u_engine -> u_core
    57   -4.820     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.u_cmd

clock sram_clk, period 7.500 ns: 3 of 2416 endpoints fail, worst slack -1.216 ns
 count worst ns levels  start module -> end module
     1   -1.216      8  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     1   -0.060      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[34]
     1   -0.012      0  u_core.u_sram.u_slice_b.g_stage[2].u_release -> u_core.u_sram.u_slice_b.u_dq.g_bit[35]

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.253 ns

clock tx_sclk, period 7.142 ns: 4 of 9850 endpoints fail, worst slack -0.057 ns
 count worst ns levels  start module -> end module
     4   -0.057      3  u_core.u_downlink.g_port[2].u_tx -> u_core.u_downlink.g_port[2].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 19 of 3015 endpoints fail, worst slack -0.431 ns
 count worst ns levels  start module -> end module
    19   -0.431      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3015 endpoints fail, worst slack 0.666 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 1 of 3015 endpoints fail, worst slack -0.230 ns
 count worst ns levels  start module -> end module
     1   -0.230      6  (top) -> u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[1].u_lane

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 71 of 3015 endpoints fail, worst slack -1.088 ns
 count worst ns levels  start module -> end module
    68   -1.088      0  u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[3].u_port.u_rx
     1   -0.295      6  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[1].u_lane
     2   -0.252      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-25-0444-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 41233 | 41233 |
| FF | 37212 | 37212 |
| EBR | 151 | 151 |
| COMB | 56157 | 56157 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 135.08 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 114.61 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 61.85 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 121.51 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 135.65 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 154.42 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 132.05 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 445.04 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 138.91 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 114.73 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 62.30 MHz (FAIL at 100.00 MHz)
0 warnings, 6 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-0509-transit-s4.png)

<!-- figures {"COMB": 56157, "EBR": 151, "FF": 37212, "LUT4": 41233, "fmax": {"$glbnet$core_clk": 62.30141067504883, "$glbnet$sram_clk": 114.73153686523438, "$glbnet$sram_pin_clk": 445.037841796875, "$glbnet$tx_sclk": 138.90818786621094, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 132.04806518554688, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 154.4163055419922, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 135.6483917236328, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 121.5066909790039}, "status": "routed, timing FAILED"} -->
