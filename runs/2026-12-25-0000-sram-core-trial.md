# SRAM Core FIFO Options, Transit Trial at d572dcf

Written by hand. In the release run at 4933aa2 transit `sram_clk` fell to
94.34 to 119.40 MHz, limited in the SRAM core part's command sequencing,
where transit seeds 1 and 3 of 8703d5b had reached 123.17 and 133.89 MHz.
Between the two, `sram_core.sv` put its command and write-data FIFOs on
EMPTY_STAGE and STEP_STAGE and its read-data FIFO on WRITE_STAGE. To
separate that change from placement, the transit image of d572dcf (the RTL
of 4933aa2) was placed and routed on seeds 1 to 4 with `sram_core.sv` as at
8703d5b (`make pnr RTL_PATCH=…`, the patch is
`trials/2026-12-25-sram-core-fifo-options.patch`), beside a CI run.

| Seed | `sram_clk` 4933aa2 | `sram_clk` trial | `tx_sclk` trial | `core_clk` trial |
|---|---:|---:|---:|---:|
| 1 | 112.06 | 134.99, met | 143.37, met | 61.61 |
| 2 | 111.73 | 113.87 | 130.48 | 60.58 |
| 3 | 94.34 | 126.97 | 149.68, met | 58.94 |
| 4 | 119.40 | 116.90 | 127.83 | 58.51 |

With the earlier `sram_core.sv` transit `sram_clk` meets on seed 1 and its
best figure rises from 119.40 to 134.99 MHz, which points to the FIFO
options as the cause, although seed 4 is lower than before and four seeds
leave room for placement. The worst `sram_clk` paths of
the trial run from the core part into the read-data FIFO (4 levels,
−0.38 ns on seed 3). `core_clk` (best 61.61 MHz) stays below the 63.44 MHz
of release 1.0. The access image was not run with the patch, and no test
was run on it. The records are `2026-12-25-0024-transit-s3.md`,
`…-0024-transit-s4.md`, `…-0025-transit-s2.md` and `…-0026-transit-s1.md`.
