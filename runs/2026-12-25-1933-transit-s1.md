# Place and Route, Transit Variant, Seed 1

Written by flow/run_record.py on 2026-12-25 19:33 UTC from commit 8f271a012a88, work tree clean.
Command: `make pnr VARIANT=transit SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6, router2/currCongWeightMult=1.0. Result: routed, timing FAILED, after 1438 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 458 s (input hash d3e8c4831f9b).

| Cell | Count |
|---|---:|
| LUT4 | 39,927 |
| CCU2C | 4,913 |
| TRELLIS_FF | 36,988 |
| DP16KD | 151 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 54,683 | 83,640 | 65.4 % |
| FF | TRELLIS_FF | 36,772 | 83,640 | 44.0 % |
| EBR | DP16KD | 151 | 208 | 72.6 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Timing

Every constrained clock is listed below against its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| `$glbnet$core_clk` | 100.00 | 58.24 | FAIL |
| `$glbnet$sram_clk` | 133.33 | 152.63 | pass |
| `$glbnet$sram_pin_clk` | 133.33 | 651.89 | pass |
| `$glbnet$tx_sclk` | 140.02 | 165.89 | pass |
| `$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk` | 140.02 | 149.84 | pass |
| `$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk` | 140.02 | 171.00 | pass |
| `$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk` | 140.02 | 172.68 | pass |
| `$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk` | 140.02 | 169.64 | pass |

nextpnr reported no hold violation. It takes the skew of global clock nets as zero.

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): passed.

```
domain                                             endpoints failing  slack ps at 0 skew  result
core_clk                                               75992       0        94       394  pass
sram_clk                                                2387       0        94       394  pass
sram_pin_clk                                               6       0        94       394  pass
tx_sclk                                                10106       0        94       394  pass
u_core.u_uplink.g_port[0].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[1].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[2].u_port.rx_sclk                2239       0        94       394  pass
u_core.u_uplink.g_port[3].u_port.rx_sclk                2239       0        94       394  pass
```

Clock-crossing check (`cdc.txt` in the run's folder): passed.

```
No.  from               to                 kind     ends logic  late ns early ns  bound ns  result
1    rx_sclk[i]         core_clk           path       40     0    1.814    0.715     10.00  pass
3    rx_sclk[i]         core_clk           memory      8     0        -        -     10.00  pass, through the RAM array
4    core_clk           rx_sclk[i]         path       80     0    1.797    0.712      7.14  pass
5    rx_sclk[i]         core_clk           path        4     0    2.533    0.895     10.00  pass
6    rx_sclk[i]         core_clk           path       12     0    2.300    0.717     10.00  pass
7    rx_sclk[i]         core_clk           path        4     0    1.337    0.849     10.00  pass
8    rx_sclk[i]         core_clk           path       84     0    1.752    0.706      7.14  pass
9    core_clk           rx_sclk[i]         path       24     0    2.665    0.792      7.14  pass
10   core_clk           I/O cells          static      8     0    4.200    2.499      none  pass
11   core_clk           sram_clk           path       12     0    1.166    0.715      7.50  pass
12   sram_clk           core_clk           path       12     0    1.306    0.713     10.00  pass
13   sram_clk           core_clk           path        8     0    1.166    0.713     10.00  pass
14   core_clk           sram_clk           path        8     0    1.521    0.851      7.50  pass
15   core_clk           sram_clk           path        3     0    1.166    0.713      7.50  pass
15   sram_clk           core_clk           path        3     0    1.166    0.862     10.00  pass
16   core_clk           tx_sclk            path       60     0    1.797    0.712      7.14  pass
17   tx_sclk            core_clk           path       60     0    2.073    0.715     10.00  pass
18   core_clk           tx_sclk            path        8     0    2.254    0.713      7.14  pass
18   tx_sclk            core_clk           path        8     0    1.767    0.858     10.00  pass
19   tx_sclk            core_clk           path      260   256    3.428    0.852     10.00  pass
20   tx_sclk            core_clk           path       20     0    1.588    0.715     10.00  pass
20a  core_clk           tx_sclk            path        4     0    2.167    1.236      7.14  pass
21   Credit pad         tx_sclk            path        4     0    2.716    1.483      7.14  pass
22   Host pads          core_clk           path        3     0    3.012    2.460     10.00  pass
23   reset_n, CONTROL   every domain       path       35     0    2.305    0.662    period  pass
24   sram_clk           sram_pin_clk       path        6     0    1.532    1.019      7.50  pass
```

Setup endpoint report (`setup.txt` in the run's folder), failing endpoints by start and end module, worst groups first:

```
clock core_clk, period 10.000 ns: 5502 of 75992 endpoints fail, worst slack -7.171 ns
 count worst ns levels  start module -> end module
   151   -7.171     10  u_core.u_qm.u_packer -> u_core.u_sram
   162   -7.020     10  u_core.u_qm.u_packer -> u_core.u_qm.u_packer
     8   -6.523     10  u_core.u_qm.u_packer -> u_core.u_downlink.g_port[2].u_sched
    28   -5.723      9  u_core.u_qm.u_packer -> u_core
   650   -5.657     10  u_core.u_qm.u_engine -> u_core.u_qm.u_engine
    12   -5.564      9  u_core.u_qm.u_packer -> u_core.u_sram.u_sram_core
     6   -5.362      8  u_core.u_qm.u_packer -> u_core.u_qm.u_head.u_ram
    36   -5.303      8  u_core.u_qm.u_packer -> u_core.u_qm.u_tail.u_ram

clock sram_clk, period 7.500 ns: 0 of 2387 endpoints fail, worst slack 0.948 ns

clock sram_pin_clk, period 7.500 ns: 0 of 6 endpoints fail, worst slack 5.966 ns

clock tx_sclk, period 7.142 ns: 0 of 10106 endpoints fail, worst slack 1.114 ns

clock u_core.u_uplink.g_port[0].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 0.468 ns

clock u_core.u_uplink.g_port[1].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.294 ns

clock u_core.u_uplink.g_port[2].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.351 ns

clock u_core.u_uplink.g_port[3].u_port.rx_sclk, period 7.142 ns: 0 of 2239 endpoints fail, worst slack 1.247 ns
```

## Change

The figures below compare this run with 2026-12-25-1431-transit-s2.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 39927 | 39927 |
| FF | 36988 | 36988 |
| EBR | 151 | 151 |
| COMB | 54683 | 54683 |
| Status | routed, timing FAILED | routed, timing FAILED |

## Report Lines

```
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 143.00 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 97.48 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 60.75 MHz (FAIL at 100.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 169.64 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 172.68 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 171.00 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 149.84 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                             '$glbnet$sram_pin_clk': 651.89 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 165.89 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 152.63 MHz (PASS at 133.33 MHz)
ERROR: Max frequency for clock                                 '$glbnet$core_clk': 58.24 MHz (FAIL at 100.00 MHz)
0 warnings, 1 error

Info: Program finished normally.
```

## Placement

![Placed cells](2026-12-25-1933-transit-s1.png)

<!-- figures {"COMB": 54683, "EBR": 151, "FF": 36988, "LUT4": 39927, "fmax": {"$glbnet$core_clk": 58.237728118896484, "$glbnet$sram_clk": 152.62515258789062, "$glbnet$sram_pin_clk": 651.8904418945312, "$glbnet$tx_sclk": 165.8925018310547, "$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk": 149.83518981933594, "$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk": 170.99862670898438, "$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk": 172.68174743652344, "$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk": 169.63528442382812}, "status": "routed, timing FAILED"} -->
