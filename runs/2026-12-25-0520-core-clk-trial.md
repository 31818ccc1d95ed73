# Transit core_clk Mends, Trial at aea5efd

Written by hand. The transit image was placed and routed on seeds 1 to 4
with three uncommitted changes on aea5efd (section 21 of
`ooc-units.md`): registered remaining tests and take tables in
`qm_unpack`, byte placement decoded from the count register in
`qm_packer`, and registered read selects in the downlink register read.
The release run at 4933aa2 had left `core_clk` at 58.84 to 61.43 MHz
against 63.44 MHz at release 1.0.

The worst endpoints of that release run were traced to their source lines
through the synthesized netlist. Three groups that recur on most seeds lay
wholly in one unit each: the take of `qm_unpack` behind three carry chains
(remaining ≥ 8, offset plus bytes, sum ≤ 9), the accumulator placement of
`qm_packer` behind a subtract and a compare per slot, and the 16-bit
address decode of the downlink read. All three are gone from the routed
reports of this trial.

The routed figures in MHz are given below for the release run at 4933aa2
(records `2026-12-24-2327-transit-s2.md`, `…-2328-transit-s1.md`,
`…-2328-transit-s3.md`, `…-2330-transit-s4.md`) and for this trial
(records `2026-12-25-0444-transit-s1.md`, `…-0444-transit-s2.md`,
`…-0510-transit-s3.md`, `…-0509-transit-s4.md`).

| Seed | `core_clk` 4933aa2 | `core_clk` trial | `sram_clk` 4933aa2 | `sram_clk` trial | `tx_sclk` 4933aa2 | `tx_sclk` trial |
|---|---:|---:|---:|---:|---:|---:|
| 1 | 58.84 | 62.66 | 112.06 | 111.64 | 131.58 | 130.16 |
| 2 | 61.43 | 61.71 | 111.73 | 108.87 | 129.80 | 138.45 |
| 3 | 50.64 | 59.23 | 94.34 | 106.53 | 154.82, met | 138.22 |
| 4 | 59.05 | 62.30 | 119.40 | 114.73 | 127.65 | 138.91 |

`core_clk` rises on every seed, by 0.28 to 8.59 MHz, but its best figure
(62.66 MHz, seed 1) is still below the 63.44 MHz of release 1.0, so the
target is not met. The uplink receive clocks meet on 6 of the 16 ports
(8 before). `sram_clk` and `tx_sclk` meet on no seed. None of these three
clocks runs through the changed logic, so their spread is taken to come
from placement.

The worst `core_clk` group of seeds 2 to 4 now runs from the queue
manager's head path through the engine's resume logic into the push of an
unpacker and on into its window registers (seed 4, from the setup
report):

```
clock core_clk, period 10.000 ns: 5237 of 74633 endpoints fail, worst slack -6.051 ns
   913   -6.051      9  u_core.u_qm.u_head -> u_core.u_qm.u_engine
```

Traced to its source, it starts at the head-tag FIFO (`qm_fifo`), crosses
4.6 ns of routing inside the engine before the push, and spends another
6.9 ns from the push through the window load of `qm_unpack`. On seed 4 the
next group is at −5.02 ns, so that path alone holds the seed below
63.44 MHz. Seed 1 is limited inside the engine (port stage to the head
request, −5.96 ns), and the loop from the scheduler's request registers
through the engine's acceptance back into the scheduler (`deq_ready`)
stays among the worst groups on seeds 1, 3 and 4. Neither was changed
here.

Hold passed on seeds 1 to 3. Seed 4 fails hold on uplink ports 0 and 2
(three endpoints, −72 ps at the assumed 300 ps global skew), in logic this
trial did not change. The crossing check passed on every seed. The access
image was not placed with these changes, and no unit was placed out of
context.
