# Router Choice for the Full Chip

Written by hand. The first full-chip run of this round placed the transit
variant (58,239 TRELLIS_COMB, 69.6 % of the device) with the static placer on
one thread, seed 1, regions off, and then routed it with router1, the nextpnr
default at the time. Placement took 718 s of simulated annealing after the
static placer. Router1 then cleared about 100 of the 260,741 arcs per 1,000
iterations:

```
Info: Routing 260741 arcs.
Info:       1000 |      334        665 |  334   665 |    260566|      15.00      15.00|
Info:      10000 |     3611       6388 |  426   574 |    260291|      12.11      81.00|
Info:      11000 |     3975       7024 |  364   636 |    260190|      10.83      91.83|
```

At that rate the run could not finish within its 3,600 s limit, so it was
stopped by hand and `PNR_ROUTER=router2` became the default of `make pnr`.
The placement estimates of that run were already far from every target:

| Clock | Target MHz | After placement MHz |
|---|---:|---:|
| `core_clk` | 100.00 | 41.58 |
| `sram_clk` | 133.33 | 87.58 |
| `tx_sclk` | 140.02 | 57.78 |
| `rx_sclk` of uplinks 0 to 3 | 140.02 | 97.43, 95.17, 74.55, 85.89 |

The run used a trial copy of `sram_ctrl.sv` with the control outputs taken
straight from their ODDRX1F cells, because the committed file does not pack.
