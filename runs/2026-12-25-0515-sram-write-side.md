# SRAM Read-Data FIFO Write Side, Both Images at aea5efd

Written by hand. The release run at 4933aa2 gave transit `sram_clk` 94.34
to 119.40 MHz and access seed 1 123.67 MHz. The transit trial of
`2026-12-25-0000-sram-core-trial.md` took all three FIFO options of
d397627 out at once and reached 134.99 MHz on seed 1, but it could not
say which option was the cause.

## Cause

On every seed of the release run the failing `sram_clk` endpoints lay in
the read-data FIFO's write side. They start at the two registered flags
of its WRITE_STAGE option, `wr_ready_held` and `wr_far_held`, and end in
its registered full compare (6 to 7 levels) or in the block RAM's write
enable (2 levels). `wr_far_held` also fed the usable test of the command
sequencing, so the placer put both flags beside the sequencing and not
beside the FIFO's RAM. Transit seed 3 of the release run shows the one
long route:

```
routing 3.790  usable_next_LUT4_Z_B_LUT4_D/F -> u_read_data.wr_write_LUT4_Z/D  (119,19) -> (121,71)
-3.100 ns  7 levels  wr_ready_held -> wr_same
```

On transit seed 2 `sram_rst` reached the same full compare through the
FIFO's restart copy (4 levels, −1.45 ns), and the queue room of the
command sequencing (`cmd_room`) took 8 to 9 levels from `write_ok` and
`read_ok` (up to −0.74 ns on seed 4). No failing endpoint of the release
run lay in the command or write-data FIFO, whose EMPTY_STAGE and
STEP_STAGE options therefore stay.

## Change

`rtl/sram/sram_core.sv` now takes the read-data FIFO's far-side test into
the usable test through a register of its own (`rdf_far_held`) and gives
the FIFO's write side its own copy of `sram_rst` (`rdf_rst`), released a
clock later. `cmd_room` is worked out for both outcomes of `head_take`,
which only selects one (proved equal to the old expression with Yosys).
The first build kept WRITE_STAGE on the read-data FIFO. Its transit seed 1
run (`2026-12-25-0400-transit-s1.md`) gave 106.34 MHz, limited by the same
path from `wr_ready_held` (tile 112,16) into the full compare (121,68),
3.94 ns on one route, so the placer still kept the registered flags away
from the RAM. The final build leaves WRITE_STAGE off. It was placed with
`make pnr BUILD=build/b RTL_PATCH=build/b-src/sram_core.sv`, so each of
its records is marked as a trial. That file differs from the committed
`sram_core.sv` in the wording of one comment only.

## Results

The figures below are in MHz against targets of 133.33 (`sram_clk`),
140.02 (`tx_sclk`) and 100 (`core_clk`). The release and trial figures
come from their own records. Access seeds 2 to 4 of the release run did
not route, and access seeds 3 and 4 were not run here.

| Image, seed | `sram_clk` 4933aa2 | `sram_clk` trial | `sram_clk` first build | `sram_clk` change | `tx_sclk` 4933aa2 / change | `core_clk` 4933aa2 / change |
|---|---:|---:|---:|---:|---|---|
| Transit 1 | 112.06 | 134.99 | 106.34 | 132.36 | 131.58 / 127.75 | 58.84 / 60.07 |
| Transit 2 | 111.73 | 113.87 | not run | 142.63, met | 129.80 / 161.60 | 61.43 / 60.01 |
| Transit 3 | 94.34 | 126.97 | not run | 131.51 | 154.82 / 127.60 | 50.64 / 59.97 |
| Transit 4 | 119.40 | 116.90 | not run | 144.11, met | 127.65 / 132.15 | 59.05 / 60.14 |
| Access 1 | 123.67 | not run | stopped | 132.56 | 108.24 / 97.97 | 55.86 / 55.30 |
| Access 2 | not routed | not run | stopped | 127.19 | not routed / 116.10 | not routed / 56.72 |

Transit meets `sram_clk` on seeds 2 and 4, against 129.68 MHz on the best
seed of release 1.0. Access does not meet it on seeds 1 and 2, and release
1.0 met it on access seed 4 only. Both access seeds routed. The records
are `2026-12-25-0438-transit-s1.md`, `…-0446-transit-s2.md`,
`…-0513-transit-s3.md`, `…-0523-transit-s4.md`, `…-0459-access-s1.md` and
`…-0516-access-s2.md`.

No failing `sram_clk` endpoint of the final build lies in the command
sequencing any more. On transit seeds 1 and 3 and access seed 1 the
only failing endpoints are the fanout of one register of the pad slice of
SRAM B, the last stage's release flag or reset, to the I/O logic of pins
at the far end of its edge (0 levels, about 7 ns of routing):

```
transit s1  -0.055 ns  0 levels  u_slice_b.g_stage[2].u_release.q -> u_dq.g_bit[26].u_bb$IOL/TSDATA0
transit s3  -0.104 ns  0 levels  u_slice_b.g_stage[2].u_reset.q   -> g_stage[2].g_control.u_control.q
access s1   -0.044 ns  0 levels  u_slice_b.g_stage[2].u_reset.q   -> u_dq.g_bit[23].u_bb$IOL/LSR
```

Access seed 2 misses on the read-data FIFO's write side again, from the
ready synchronizer through the far-side test into the write pointer (3
levels, −0.36 ns, 15 endpoints), the limit of release 1.0, and on the
same slice reset (−0.12 ns). Transit seed 2 keeps 0.49 ns on the same
FIFO path.

The other clocks were not changed here and move with the placement.
`tx_sclk` meets on transit seed 2 only, and access seed 1 falls from 108.24
to 97.97 MHz. `core_clk` stays between 55.30 and 60.14 MHz. The uplink
ports meet `rx_sclk` 9 times in 24 (10 in 20 in the release run). The
crossing check passes on all six runs. The hold check passes on transit
seed 2 and fails on the other five by one to six endpoints at −72 ps in
`core_clk` or port 0 `rx_sclk`, as in the release run, and never in
`sram_clk`.

## Not Done

The slice fanout above was not changed. One release and one reset
register for each group of pins in the last route stage would shorten
these routes, with the same cycles, but there was no time to place it.
Access seeds 3 and 4 were not placed, and the first build was placed on
transit seed 1 only (its access seeds 1 and 2 were stopped).
