# Trial: Early Decisions Within One Beam

Written by hand. A trial on the tree of 0f6069a (the engine mend of
d069c2c) aimed at the random-class lines of `engine_rate_spread`, which
fail at d069c2c. Its patch is `runs/trials/2026-12-24-class-rate.patch`
(`git apply` at 0f6069a); it is outside the build and CI and was not
integrated.

## Cause

Per-record traces of port 0 (seed 1) gave two losses. With one beam and
random classes, records of the same beam and another class took 63.5 to
66.4 cycles start word to start word, because the scheduler decides early
only for another beam, so each waited the full head and tail read and SRAM
round trip after acceptance. With four beams, 32 % of the records ended in
their queue's tail word, and the engine waited for every owed read before
pushing it, so the next record's prefetch never started (57 to 68 cycles
instead of 42 to 46), and 23 % had a descriptor split over two words, which
cost a second round trip.

## Change

The scheduler may decide early within the pending beam when the outcome
is the same for any charge of 0 to 1,604 bytes (class 0 waiting or pending,
the pending class emptied, or its deficit above 1,604 or at most 0), with at
most 4,540 bytes in flight on the beam. The engine pushes a planned tail
word in order behind the owed reads, and stages two words when the
descriptor runs past the first. The reference model takes back a charge by
adding the length, and two model tests cover the new rules.

## Results

| Line (run_us=500, seed 1) | d069c2c, Mpps | Trial, Mpps |
|---|---|---|
| access, four beams, random classes | 2.018 to 2.035, fail | 2.083 to 2.085 |
| transit, four beams, random classes | 2.053 to 2.062 | 2.080 to 2.085 |
| access, one beam, random classes | 1.935 to 2.005, fail | 2.083 to 2.087 |
| transit, one beam, random classes | 2.030 to 2.039, fail | 2.080 to 2.085 |

`make test` gave 88 passed and 2 known misses. The queue manager out of
context fell from 80.10 / 77.99 to 67.98 / 66.67 MHz (access, seeds 1 and
2) and from 79.78 / 76.14 to 65.93 / 70.31 MHz (transit), with about 750
LUT4 and 590 FF more, and the transit downlink's `core_clk` seed 2 fell
below 133.33 MHz (130.06). The trial was therefore not integrated. A
planted unsafe early-decision rule was not caught by the one-beam line, the
new assertions were not seen to fire, and the other full-rate lines and the
planted-fault table were not run on it.
