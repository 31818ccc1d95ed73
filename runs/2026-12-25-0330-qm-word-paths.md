# Queue Manager Word Paths, Size Trials at aea5efd

Written by hand. At aea5efd `make synth-qm` gave 16,395 LUT4 (access) and
16,519 LUT4 (transit) against 15,535 and 15,733 at release 1.0 (0c3769b).
A hierarchy-preserving run of the access variant (`read_slang
--keep-hierarchy`, `synth_ecp5 -noflatten`) of both trees found
`qm_engine` itself 770 LUT4 larger (2,678 to 3,448) and the whole unit 744
larger, with the unpackers unchanged at 857 each, the top level 28 larger
and `qm_state` 56 smaller.

## Cause

Removal trials on the engine alone (`qm_engine` as the top with its
unpackers, access, 6,919 LUT4) named the two largest parts. Without the
held head word as a push source the engine took 6,612 LUT4, and without the
tail word's copy into the staged word register 6,632 (and 256 fewer
flip-flops, the tail data having no other reader). Each port's push select
had four 72-bit sources, where release 1.0 had three, and the staged word
register had a select of its own between the SRAM word and the tail data.

## Fix

The head word register of each port is now loaded from the head RAM's
decoded word in the cycle that the RAM's output register takes it, so the
direct head source of the push select goes. Each port also keeps its own
SRAM word register, loaded with every word of the port, which holds the
staged word, and the tail word's copy has a register of its own with no
select. No decision or cycle moves. A simulation assertion compares every
pushed word with its source as the earlier RTL took it, and a copy with
the head word register loaded a cycle late fails it in `engine_one_page`.

## Results

The unit's counts from `make synth-qm` are given in the following table.

| Tree | Access LUT4 | Transit LUT4 | Access FF | Transit FF |
|---|---:|---:|---:|---:|
| Release 1.0 (0c3769b) | 15,535 | 15,733 | 10,716 | 10,636 |
| aea5efd | 16,395 | 16,519 | 11,300 | 11,220 |
| Head word register loaded a cycle ahead | 16,006 | 16,212 | 11,304 | 11,224 |
| And the SRAM word register per port | 15,744 | 15,892 | 11,488 | 11,408 |

The engine alone went from 6,919 to 6,647 and then 6,313 LUT4 (6,147 at
release 1.0). In the last tree a copy without the staged read takes 6,165.
In the tree with the head word change alone, a copy without the oldest
window word in the head write took 198 fewer, a part that release 1.0 had
too. The size target is still missed by
209 LUT4 (access) and 159 LUT4 (transit).

The out-of-context `core_clk` figures of the last tree are in the
Out-of-Context Unit Timing, section 25 (access 75.01 / 73.94 / 73.15 MHz and
transit 72.96 / 75.53 / 77.41 MHz on seeds 1 to 3, against 74.11 / 72.17 /
75.96 and 68.51 / 70.84 / 74.67 MHz at 4933aa2). Access seed 4 gives
74.98 MHz on the last tree and 75.20 MHz on aea5efd.

The CI cases without the link self-test (86 passed, 2 known misses) and
ten lines of `tests/cases/full.list` (both 48-byte `full_rate`, both
`engine_rate_chain` and all six `engine_rate_spread` lines, all passed)
were run on a testbench of the last tree. The full-rate report lines
match those of a testbench built from aea5efd line for line, for example:

```
REPORT port 0 size 48: sent 2083, out 2083, dropped 0, 2.081 Mpps, latency mean 4.20 us max 4.68 us
REPORT downlink 1: 4 beam(s), classes 1, sent 1042, out 1042, 2.080 Mpps of 2.083 offered, backlog 8 at 568 us and 10 at 1048 us, last out 4.52 us after last sent, latency max 6.14 us
```

## Trial: one adder for the words owed, not taken

A turn posts either a planned burst or one staged read, never both, so a
trial copy of `qm_engine.sv` adds one of the two to a port's words owed
through a select in place of two adders. An equivalence check of
`qm_engine` against the tree before (yosys `equiv_make`, `equiv_simple -seq 2` and `equiv_induct` on
both flattened engines, registers paired by name, `-D SYNTHESIS`) proved
all 15,068 (access) and 15,071 (transit) compared signals equal. A copy
that drops the staged read from the new select left 20 of them unproven
and failed the check.

| Tree | Access LUT4 | Transit LUT4 | Engine alone, access |
|---|---:|---:|---:|
| Head and SRAM word registers (above) | 15,744 | 15,892 | 6,313 |
| One adder for the words owed (trial) | 15,635 | 15,870 | 6,301 |
| Same, staged word increment also shared (trial) | 15,779 | not run | 6,290 |

The flip-flop counts are unchanged. Only 12 of the 109 LUT4 (access) fall
in the engine itself, and the trial row, an equally exact rewrite, lands
144 LUT4 higher on the unit, so changes of this size in `make synth-qm`
are mostly variation of the mapping. Three other exact rewrites came out
larger on the engine alone and were dropped: the per-port staging tests
formed before the port select (6,345), one sum for the tail room and the
staging credit (6,341) and the shared staged word increment alone
(6,326). With the trial the size target would still be missed by 100 LUT4
(access) and 137 LUT4 (transit).

On the trial copy `make lint` and `make unit-test` pass. The CI case list
(`tb/run_cases.py --jobs 4`, with the link self-test) gave 88 passed and
the 2 known misses of `engine_down_twice`. The ten full-rate lines named
above all passed, and their 40 report lines are identical to those of the
testbench built from aea5efd. The testbenches of these runs held one more
simulation assertion (a burst and a staged read posted in one turn), which
never fired. No run showed it failing.

The out-of-context `core_clk` figures of the trial netlist in MHz (`make`
of `qm_v0_sN.log` and `qm_v1_sN.log`, two processes at a time) are given
against the tree before.

| Variant | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after |
|---|---:|---:|---:|---:|---:|---:|
| Access | 75.01 | 73.19 | 73.94 | 73.09 | 73.15 | 78.72 |
| Transit | 72.96 | 74.34 | 75.53 | 77.07 | 77.41 | 72.37 |

The access mean moves from 74.03 to 75.00 MHz and the transit mean from
75.30 to 74.59 MHz. Transit seed 3 lost 5.04 MHz while access seed 3 gained
5.57 MHz, and the worst paths stay route-bound outside the changed adder:

```
access s1   dq_word (flop) -> u_unpack.read_ptr enable (port 3)     3.90 ns logic, 9.76 ns routing
access s2   sram_cmd_ready (flop) -> sram_wr_data                   3.70 ns logic, 9.99 ns routing
transit s3  u_engine.e3_port (flop) -> at_tail_a carry chain        3.18 ns logic, 10.64 ns routing
```

Transit seed 4 was then run on both netlists (the netlist before
synthesized again, 15,892 LUT4) and gave 72.21 MHz against 75.66 MHz. Two
of four transit seeds thus lost 3.45 to 5.04 MHz, and the transit mean of
seeds 1 to 4 fell from 75.39 to 74.00 MHz. Because the trial saves only 12
LUT4 in the engine and these drops were not shown to be noise, the change
was not taken, and the source stays as in the row above it.

## Not run

The trial's access seed 4 was not run. For both the source of this record
and the trial, `make test` as a target, the 49-byte and 26-byte full-rate
lines, `make model-test`, the SRAM controller's out-of-context run and any
full-chip place and route were not run.
