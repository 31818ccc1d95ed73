# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-22 19:51 UTC from commit 3e7745df8787, work tree clean.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=5400 PNR_THREADS=1 PNR_SETTINGS='router2/bbMargin/x=6 router2/bbMargin/y=6'`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Settings added to the netlist: router2/bbMargin/x=6, router2/bbMargin/y=6. Result: stopped by a signal, exit status 143, after 1618 s.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 296 s (input hash 60cbd7f89e8d).

| Cell | Count |
|---|---:|
| LUT4 | 46,508 |
| CCU2C | 5,204 |
| TRELLIS_FF | 45,477 |
| DP16KD | 190 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 66,308 | 83,640 | 79.3 % |
| FF | TRELLIS_FF | 45,261 | 83,640 | 54.1 % |
| EBR | DP16KD | 190 | 208 | 91.3 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Hold and Clock Crossings

Hold check (`hold.txt` in the run's folder): could not run, exit status 2.

```
hold_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s1-static-fp0/routed.sdf'
```

Clock-crossing check (`cdc.txt` in the run's folder): could not run, exit status 2.

```
cdc_check: [Errno 2] No such file or directory: 'build/flow/access/pnr-s1-static-fp0/routed.sdf'
```

## Change

The figures below compare this run with 2026-12-22-1943-access-s14.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 46508 | 46508 |
| FF | 45477 | 45477 |
| EBR | 190 | 190 |
| COMB | 66308 | 66308 |
| Status | routed, timing FAILED | stopped by a signal, exit status 143 |

## Report Lines

```
Info: Strict legalising 439 cells...
Info: HPWL after legalise: 466488.937500 (delta: 104179.125000)
Info: Strict legalising 70097 cells...
Info: HPWL after legalise: 526792.000000 (delta: 74541.156250)
Info: SA placement time 377.05s
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[3].u_port.rx_sclk': 100.41 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[2].u_port.rx_sclk': 73.28 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[1].u_port.rx_sclk': 120.90 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock '$glbnet$u_core.u_uplink.g_port[0].u_port.rx_sclk': 146.89 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock                                  '$glbnet$tx_sclk': 89.35 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                                 '$glbnet$sram_clk': 92.37 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                                 '$glbnet$core_clk': 40.86 MHz (FAIL at 100.00 MHz)
Info:     iter=36 wires=1360231 overused=5613 overuse=5691 archfail=NA
Info:     iter=37 wires=1363115 overused=6167 overuse=6242 archfail=NA
Info:     iter=38 wires=1365159 overused=6595 overuse=6678 archfail=NA
```

## Placement

![Placed cells](2026-12-22-1951-access-s1.png)

<!-- figures {"COMB": 66308, "EBR": 190, "FF": 45477, "LUT4": 46508, "status": "stopped by a signal, exit status 143"} -->
