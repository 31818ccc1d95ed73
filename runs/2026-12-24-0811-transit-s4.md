# Place and Route, Transit Variant, Seed 4

Written by flow/run_record.py on 2026-12-24 08:11 UTC from commit d069c2ca5b91, work tree clean.
Command: `make pnr VARIANT=transit SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 1051 s.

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
| `$glbnet$core_clk` | 100.00 | 57.95 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 106.54 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 584.80 | pass |
| `$glbnet$tx_sclk` | 140.02 | 152.07 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 155.06 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 169.55 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 146.11 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 123.38 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74313       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.567    0.712     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.632    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.430    1.302     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    3.551    0.712     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.713     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.359    0.849      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.797    0.712     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.174    0.854      7.14  pass
10   core_clk           I/O cells          static      8     0    5.255    2.194      none  pass
11   core_clk           sram_clk           path       12     0    1.551    0.706      7.50  pass
12   sram_clk           core_clk           path       12     0    1.286    0.849     10.00  pass
13   sram_clk           core_clk           path        8     0    2.003    0.849     10.00  pass
14   core_clk           sram_clk           path        8     0    1.288    0.777      7.50  pass
15   core_clk           sram_clk           path        3     0    1.573    1.033      7.50  pass
15   sram_clk           core_clk           path        3     0    1.130    0.856     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.763    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.834    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.776    0.855      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.296    0.863     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.493    0.849     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.342    0.848     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.846    1.078      7.14  pass
21   Credit pad         tx_sclk            path        4     0    3.892    0.861      7.14  pass
22   Host pads          core_clk           path        3     0    2.250    1.619     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.838    0.803    period  pass
24   sram_clk           sram_pin_clk       path        6     0    3.877    1.932      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6282 of 74313 endpoints fail, worst slack -7.255 ns
 count worst ns levels  start module -> end module
  1030   -7.255     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
   100   -7.238      8  u_core.u_qm.u_engine -> u_core.u_qm.u_head.u_ram
    16   -7.105     10  u_core.u_qm.u_engine -> u_core.u_qm.u_head
   174   -6.956     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
    53   -6.720      9  u_core.u_qm.u_packer -> u_core.u_sram
    28   -6.593      9  u_core.u_downlink.g_port[1].u_sched -> u_core
   364   -6.545     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[2].u_unpack
    65   -6.283     10  u_core.u_qm.u_packer -> u_core.u_qm.u_packer

clock sram_clk, period 7.500 ns: 24 of 2222 endpoints fail, worst slack -1.886 ns
 count worst ns levels  start module -> end module
    15   -1.886      4  u_core.u_sram.u_sram_core.u_read_data -> u_core.u_sram.u_sram_core.u_read_data
     8   -0.813      3  u_core.u_sram.u_sram_core.u_read_data -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     1   -0.052      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.790 ns

clock tx_sclk, period 7.142 ns: 0 of 9550 endpoints fail, worst slack 0.566 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.693 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 1.244 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 3002 endpoints fail, worst slack 0.298 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 39 of 3002 endpoints fail, worst slack -0.963 ns
 count worst ns levels  start module -> end module
    39   -0.963      5  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-0811-transit-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40537 | 40537 |
| FF | 36632 | 36632 |
| EBR | 151 | 151 |
| COMB | 57461 | 57461 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 128.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 91.34 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 56.28 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 123.38 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 146.11 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 169.55 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 155.06 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 584.80 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 152.07 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 106.54 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 57.95 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-0811-transit-s4.png)

<!-- figures {"COMB": 57461, "EBR": 151, "FF": 36632, "LUT4": 40537, "fmax": {"$glbnet$core_clk": 57.954219818115234, "$glbnet$sram_clk": 106.54166412353516, "$glbnet$sram_pin_clk": 584.7952880859375, "$glbnet$tx_sclk": 152.068115234375, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 155.06280517578125, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 169.54901123046875, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 146.11338806152344, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 123.3806381225586}, "status": "routed, timing FAILED"} -->
