# Place and Route, Transit Variant, Seed 2

Written by flow/run_record.py on 2026-12-24 08:08 UTC from commit d069c2ca5b91, work tree clean.
Command: `make pnr VARIANT=transit SEED=2 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: routed, timing FAILED, after 881 s.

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
| `$glbnet$core_clk` | 100.00 | 56.15 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 120.08 | FAIL |
| `$glbnet$sram_pin_clk` | 133.33 | 601.68 | pass |
| `$glbnet$tx_sclk` | 140.02 | 122.88 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 85.80 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 129.62 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 123.40 | FAIL |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 114.90 | FAIL |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               74313       0        94       394  pass
sram_clk                                                2222       0        94       394  pass
sram_pin_clk                                               6       0       143       443  pass
tx_sclk                                                 9550       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                3002       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                3002       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.512    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.882    0.715      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    1.847    1.078     10.00  pass
6    rx_sclk[i]         core_clk           path      492     0    2.166    0.706     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.166    0.874     10.00  pass
8    core_clk           rx_sclk[i]         path        4     0    1.574    0.715      7.14  pass
8    rx_sclk[i]         core_clk           path       36     0    1.784    0.713     10.00  pass
9    core_clk           rx_sclk[i]         path       24     0    2.663    0.853      7.14  pass
10   core_clk           I/O cells          static      8     0    3.575    1.939      none  pass
11   core_clk           sram_clk           path       12     0    1.295    0.713      7.50  pass
12   sram_clk           core_clk           path       12     0    1.736    0.715     10.00  pass
13   sram_clk           core_clk           path        8     0    1.319    0.871     10.00  pass
14   core_clk           sram_clk           path        8     0    1.299    0.867      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.849      7.50  pass
15   sram_clk           core_clk           path        3     0    1.129    0.717     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.789    0.715      7.14  pass
17   tx_sclk            core_clk           path       60     0    1.751    0.717     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.801    0.895      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.302    0.857     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.452    0.899     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.586    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    1.891    0.924      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.573    0.736      7.14  pass
22   Host pads          core_clk           path        3     0    2.946    1.871     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.476    0.624    period  pass
24   sram_clk           sram_pin_clk       path        6     0    4.349    1.288      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5967 of 74313 endpoints fail, worst slack -7.809 ns
 count worst ns levels  start module -> end module
  1064   -7.809     11  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
     8   -6.611     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_head
    91   -6.288     10  u_core.u_downlink.g_port[0].u_sched -> u_core.u_qm.u_head.u_ram
    46   -5.959     10  u_core.g_bus[2].u_unit_stage -> u_core.u_downlink
   299   -5.956     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine.g_port[1].u_unpack
    35   -5.463     11  u_core.u_sram -> u_core.u_qm.u_packer
     2   -5.376     11  u_core.u_qm.u_engine -> u_core.u_downlink.g_port[0].u_sched
    16   -5.265     11  u_core.u_qm.u_engine -> u_core

clock sram_clk, period 7.500 ns: 44 of 2222 endpoints fail, worst slack -0.828 ns
 count worst ns levels  start module -> end module
    15   -0.828      9  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core
     8   -0.725      3  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data.g_inferred
     6   -0.529      2  u_core.u_sram.u_sram_core.u_write_data -> u_core.u_sram.u_sram_core.u_write_data
    15   -0.430      4  u_core.u_sram.u_sram_core -> u_core.u_sram.u_sram_core.u_read_data

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.838 ns

clock tx_sclk, period 7.142 ns: 21 of 9550 endpoints fail, worst slack -0.996 ns
 count worst ns levels  start module -> end module
    17   -0.996      0  u_core.u_downlink.g_port[0] -> u_core.u_downlink.g_port[0].u_tx
     3   -0.419      0  u_core.u_downlink.g_port[0] -> (top)
     1   -0.218      4  u_core.u_downlink.g_port[0].u_tx -> u_core.u_downlink.g_port[0].u_tx

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 89 of 3002 endpoints fail, worst slack -4.513 ns
 count worst ns levels  start module -> end module
    51   -4.513      0  u_core.u_uplink.g_port[0].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[0].u_port.u_rx
    35   -3.615      3  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port.u_rx
     3   -0.553      0  u_core.u_uplink.g_port[0].u_port.u_rx -> u_core.u_uplink.g_port[0].u_port

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 6 of 3002 endpoints fail, worst slack -0.573 ns
 count worst ns levels  start module -> end module
     6   -0.573      5  u_core.u_uplink.g_port[1].u_port.u_rx -> u_core.u_uplink.g_port[1].u_port.u_rx

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 79 of 3002 endpoints fail, worst slack -0.962 ns
 count worst ns levels  start module -> end module
     2   -0.962      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> (top)
    55   -0.891      0  u_core.u_uplink.g_port[2].u_port.u_rx.g_lane[0].u_lane -> u_core.u_uplink.g_port[2].u_port.u_rx
    22   -0.421      4  u_core.u_uplink.g_port[2].u_port.u_rx -> u_core.u_uplink.g_port[2].u_port.u_rx

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 63 of 3002 endpoints fail, worst slack -1.561 ns
 count worst ns levels  start module -> end module
    63   -1.561      4  u_core.u_uplink.g_port[3].u_port.u_rx -> u_core.u_uplink.g_port[3].u_port.u_rx
```

## Change

The figures below compare this run with 2026-12-24-0808-transit-s1.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 40537 | 40537 |
| FF | 36632 | 36632 |
| EBR | 151 | 151 |
| COMB | 57461 | 57461 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 138.99 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 86.69 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 58.22 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 114.90 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 123.40 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 129.62 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 85.80 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 601.68 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                  '$glbnet$tx_sclk': 122.88 MHz (FAIL at 140.02 MHz)
ERROR: Max frequency for clock                                 '$glbnet$sram_clk': 120.08 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 56.15 MHz (FAIL at 100.00 MHz)
0 warnings, 7 errors

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-24-0808-transit-s2.png)

<!-- figures {"COMB": 57461, "EBR": 151, "FF": 36632, "LUT4": 40537, "fmax": {"$glbnet$core_clk": 56.15138244628906, "$glbnet$sram_clk": 120.07685089111328, "$glbnet$sram_pin_clk": 601.6847534179688, "$glbnet$tx_sclk": 122.88032531738281, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 85.80008697509766, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 129.6176300048828, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 123.3958511352539, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 114.90290832519531}, "status": "routed, timing FAILED"} -->
