# Random Classes Within a Beam: Rate, Area and Timing

Written by hand. Runs on the tree of 7f7f2cb with the change of this record
applied, against 7f7f2cb itself, in one build folder. Simulations are
`tb/run_cases.py --jobs 4` on the six `engine_rate_spread` lines of
`tests/cases/full.list`. Out-of-context runs are `make ooc-qm` and
`make ports-ooc` (downlink netlists only), seeds 1 to 3.

## Cause and Change

With random classes, a port's next record is usually of the same beam and
another class, and the scheduler took such a decision only after the length
of the previous one had arrived. The engine also kept a record that ends in
its queue's tail word from counting as fetched until every owed read had
returned, so the next request's entries were read late, and a descriptor
that runs past the staged word waited for a read posted in the port's first
fetch turn.

The scheduler now decides early on the pending beam when the outcome is the
same for any charge of 0 to 1,604 bytes, as given in the specification,
section 10. The engine copies the tail word into the staged-word register in
the cycle after the plan and pushes it once the reads ahead of it are back,
and it reads the second descriptor word with the accept. Neither engine part
adds a word register, so the queue manager grows by 159 and 86 LUT4 and 37
FF, where the trial of `runs/2026-12-24-0920-class-rate-trial.md` added
about 750 LUT4 and 590 FF.

## Rates

```
REPORT downlink 0: 4 beam(s), classes random, ... 2.080 Mpps of 2.083 offered, backlog 8 at 568 us and 10 at 1048 us
REPORT downlink 0: 1 beam(s), classes random, ... 2.085 Mpps of 2.083 offered, backlog 9 at 568 us and 9 at 1048 us
6 passed, 0 failed
```

The rates of the four ports are given below, in Mpps, with the backlog at
the start and end of the load window.

| Line (run_us=500, seed 1) | 7f7f2cb | Change | Backlog |
|---|---|---|---|
| access, four beams, class 1 | pass at d069c2c | 2.080 to 2.083 | 8 to 9-10 |
| transit, four beams, class 1 | pass at d069c2c | 2.083 to 2.085 | 7 to 7-8 |
| access, four beams, random classes | 2.018 to 2.035, fail | 2.080 to 2.083 | 8 to 9-10 |
| transit, four beams, random classes | 2.053 to 2.062 | 2.078 to 2.085 | 6-7 to 7-9 |
| access, one beam, random classes | 1.935 to 2.005, fail | 2.080 to 2.085 | 8-9 to 8-10 |
| transit, one beam, random classes | 2.030 to 2.039, fail | 2.083 to 2.085 | 7 to 7-8 |

The 7f7f2cb column is the run of d069c2c, whose RTL is the same.

## Area and Timing

The figures are core_clk in MHz, and LUT4 and FF of the out-of-context
netlists, in the following table.

| Unit | Variant | 7f7f2cb, seeds 1 / 2 / 3 | Change, seeds 1 / 2 / 3 | LUT4 | FF |
|---|---|---|---|---|---|
| qm | access | 80.10 / 77.99 / 66.97 | 72.53 / 74.52 / 70.90 | 16,562 to 16,721 | 11,545 to 11,582 |
| qm | transit | 79.78 / 76.14 / 72.10 | 78.02 / 73.07 / 74.04 | 16,872 to 16,958 | 11,465 to 11,502 |
| downlink | access | 144.95 / 144.05 / 144.55 | 139.61 / 136.00 / 137.48 | 9,854 to 10,227 | 7,834 to 7,914 |
| downlink | transit | 137.12 / 135.65 / 131.29 | 134.07 / 130.06 / 130.33 | 11,109 to 11,582 | 8,046 to 8,189 |

On seeds 1 and 2 every run loses clock rate, and the downlink's transit
seed 2 misses 133.33 MHz. On seed 3 the queue manager gains (70.90 against
66.97 MHz, 74.04 against 72.10 MHz), so its loss lies within the spread of
the seeds, while the access downlink is 5 to 8 MHz slower on all three. The worst paths of the new runs are the window update of
`qm_unpack` (access seed 1, 75 % routing), the state pipeline's flush into
the SRAM command (access seed 2), the turn path from `e3_port` through the
accept (transit seed 2), the eligible counts of `downlink_sched` (downlink
access seed 1) and the framer's data RAM (downlink transit seed 2). Only
the transit turn path shares logic with the change, and there only the
accept branch, so most of the loss is likely to come from placement around
the added LUTs. It was not recovered. An earlier version of the change, which set the owed
tail word from the turn itself and added the second descriptor word to the
read address in the turn, gave 72.58 / 70.36 and 75.68 / 72.09 MHz.

## Checks

A scheduler that decides early on the pending beam whatever the deficit
passes the one-beam line at the top level, because at that load a class
empties before its deficit falls below 1,604 bytes. The new unit test
`downlink_sched` fails on it (assertion at cycle 79, and with the assertion
removed, the reference check at cycle 690). `make test`, `make model-test`,
`make unit-test` and `make lint` were run on the change. The full-chip
runs, `make mutants`, `make model` and the other full-rate lines were not.
