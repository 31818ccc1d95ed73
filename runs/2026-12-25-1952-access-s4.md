# Place and Route, Access Variant, Seed 4

Written by flow/run_record.py on 2026-12-25 19:52 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=access SEED=4 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 2565 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 664 s (input hash b9eca8b11b13).

| Cell | Count |
|---|---:|
| LUT4 | 47,106 |
| CCU2C | 6,236 |
| TRELLIS_FF | 47,788 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,448 | 83,640 | 79.4 % |
| FF | TRELLIS_FF | 47,572 | 83,640 | 56.9 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 64.78 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 110.73 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 535.91 | pass |
| `$glbnet$tx_sclk` | 140.02 | 140.10 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 171.23 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 162.13 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 153.75 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 134.17 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): FAILED.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                              101945       1       -72       228  FAIL
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0       100       400  pass
tx_sclk                                                10134       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       1       -72       228  FAIL
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.535    0.713     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.746    0.706      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.924    1.085     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    1.961    0.715     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.331    0.715     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.799    0.712      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.521    0.624      7.14  pass
10   core_clk           I/O cells          static      8     0    5.733    2.490      none  pass
11   core_clk           sram_clk           path       12     0    1.351    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.166    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.166    0.715     10.00  pass
14   core_clk           sram_clk           path        8     0    1.765    0.717      7.50  pass
15   core_clk           sram_clk           path        3     0    1.946    1.035      7.50  pass
15   sram_clk           core_clk           path        3     0    1.064    0.713     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.621    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.797    0.712     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.297    0.901      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.351    0.851     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.594    0.706     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.662    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.264    1.294      7.14  pass
21   Credit pad         tx_sclk            path        4     0    5.586    2.090      7.14  pass
22   Host pads          core_clk           path        3     0    2.672    2.068     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    1.731    0.645    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.921    0.808      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 6738 of 101945 endpoints fail, worst slack -5.437 ns
 count worst ns levels  start module -> end module
    72   -5.437     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[3].u_unpack
    32   -5.321     12  u_core.g_bus[1].u_unit_stage -> u_core.u_uplink
    34   -5.149      8  u_core.u_qm.u_packer -> u_core.u_qm.u_tail.u_ram
   645   -5.071     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    92   -5.032     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_head.u_ram
   139   -4.853      9  u_core.u_qm.u_state.u_ram -> u_core.u_qm.u_state
    72   -4.788     10  u_core.u_qm.u_head.u_ram -> u_core.u_qm.u_engine.g_port[1].u_unpack
    33   -4.765     10  u_core.u_qm -> u_core.u_qm.u_link

clock sram_clk, period 7.500 ns: 4 of 2387 endpoints fail, worst slack -1.531 ns
 count worst ns levels  start module -> end module
     4   -1.531      2  u_core.u_sram.u_sram_core.u_cmd -> u_core.u_sram.u_sram_core.u_cmd

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.634 ns

clock tx_sclk, period 7.142 ns: 0 of 10134 endpoints fail, worst slack 0.004 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.302 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.974 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.638 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 1 of 2239 endpoints fail, worst slack -0.311 ns
 count worst ns levels  start module -> end module
     1   -0.311      3  (top) -> u_core.u_uplink.g_port[3].u_port.u_rx.g_lane[0].u_lane
```

## Change

The figures below compare this run with 2026-12-25-1950-access-s3.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 47106 | 47106 |
| FF | 47788 | 47788 |
| EBR | 190 | 190 |
| COMB | 66448 | 66448 |
| Status | stopped by a signal, exit status 143 | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 117.18 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 109.28 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 51.42 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 134.17 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 153.75 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 162.13 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 171.23 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 535.91 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 140.10 MHz (PASS at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 110.73 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 64.78 MHz (FAIL at 100.00 MHz)
0 warnings, 3 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1952-access-s4.png)

<!-- figures {"COMB": 66448, "EBR": 190, "FF": 47788, "LUT4": 47106, "fmax": {"$glbnet$core_clk": 64.77942657470703, "$glbnet$sram_clk": 110.72970581054688, "$glbnet$sram_pin_clk": 535.9056396484375, "$glbnet$tx_sclk": 140.0952606201172, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 171.23287963867188, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 162.12710571289062, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 153.75152587890625, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 134.17416381835938}, "status": "routed, timing FAILED"} -->
