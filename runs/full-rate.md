# Full-Rate Runs at 48 and 26 Bytes

Written by hand. These runs measure the forwarding path at 800 Mb/s per
uplink, with uplink p feeding downlink p on one beam, for 1 ms of traffic.

## 1 Runs

The runs used the steps of `make test-full`, the testbench build and then
the case runner, with a list file holding one line per variant and size
(`full_rate size=48 run_us=1000 limit_us=3000`). The 26-byte run had a list
of its own, because both access runs write the same log name.

```
make tb-build BUILD=build/rate/final TB_BUILD_JOBS=1
python3 tb/run_cases.py --build build/rate/final/tb --jobs 2 --report <report> <list>
```

The figures before are those of the committed design and testbench, run
with the same options.

The runs were made in a private copy of commit 5eda54c, so the work in
progress of other units was not included. The copies differ from the commit
as given in the following table.

| Run | Files changed from commit 5eda54c |
|---|---|
| Before | none |
| Testbench only | `tb/tb_pkg.sv`, `tb/tb_cases.svh` (section 3.1) |
| After | the same, and `rtl/downlink/downlink_rewrite.sv`, `rtl/downlink/downlink_tx.sv` |

The testbench changes were committed afterwards (bf5c492).

## 2 Results

The 48-byte access results are given in the following table. Latency runs
from the start of a packet's frame on its uplink to the end of its frame on
the downlink.

| Run | Port | Sent | Delivered | Dropped | Mpps | Latency mean / max (µs) | Verdict |
|---|---|---:|---:|---:|---:|---|---|
| Before | 0 | 2,083 | 2,012 | 71 | 2.014 | 11.78 / 36.50 | fail |
| Before | 1 | 2,083 | 2,012 | 71 | 2.013 | 11.91 / 36.35 | |
| Before | 2 | 2,083 | 2,013 | 70 | 2.014 | 12.18 / 36.16 | |
| Before | 3 | 2,083 | 2,011 | 72 | 2.013 | 13.62 / 36.70 | |
| Testbench only | 0 | 2,083 | 2,081 | 2 | 2.060 | 8.26 / 14.43 | fail |
| Testbench only | 1 | 2,083 | 2,077 | 6 | 2.056 | 8.69 / 16.03 | |
| Testbench only | 2 | 2,083 | 2,075 | 8 | 2.053 | 9.25 / 17.40 | |
| Testbench only | 3 | 2,083 | 2,064 | 19 | 2.044 | 12.13 / 22.37 | |
| After | 0 | 2,083 | 2,083 | 0 | 2.082 | 3.61 / 3.88 | pass |
| After | 1 | 2,083 | 2,083 | 0 | 2.082 | 3.34 / 3.74 | |
| After | 2 | 2,083 | 2,083 | 0 | 2.082 | 3.43 / 3.71 | |
| After | 3 | 2,083 | 2,083 | 0 | 2.082 | 3.54 / 3.77 | |

The 48-byte transit results are given in the following table.

| Run | Port | Sent | Delivered | Dropped | Mpps | Latency mean / max (µs) | Verdict |
|---|---|---:|---:|---:|---:|---|---|
| Before | 0 | 2,083 | 2,082 | 1 | 2.128 | 6.67 / 24.14 | fail |
| Before | 1 | 2,083 | 2,082 | 1 | 2.128 | 6.75 / 24.23 | |
| Before | 2 | 2,083 | 1,933 | 150 | 1.976 | 50.46 / 74.37 | |
| Before | 3 | 2,083 | 2,082 | 1 | 2.129 | 6.92 / 24.46 | |
| After | 0 | 2,083 | 2,083 | 0 | 2.128 | 5.37 / 24.14 | fail |
| After | 1 | 2,083 | 2,083 | 0 | 2.128 | 5.43 / 24.22 | |
| After | 2 | 2,083 | 1,981 | 102 | 2.003 | 44.77 / 63.18 | |
| After | 3 | 2,083 | 2,083 | 0 | 2.129 | 5.60 / 24.44 | |

The 26-byte access results are given in the following table. Before the
testbench change this run stopped at once with 201 errors of the form
"downlink 0 beam 0: 30-byte frame that no demodulator sent".

| Run | Port | Sent | Delivered | Dropped | Mpps | Latency mean / max (µs) | Verdict |
|---|---|---:|---:|---:|---:|---|---|
| After | 0 | 3,846 | 2,645 | 1,201 | 2.325 | 197.4 / 373.3 | fail |
| After | 1 | 3,846 | 2,636 | 1,210 | 2.317 | 198.7 / 375.9 | |
| After | 2 | 3,846 | 2,632 | 1,214 | 2.313 | 199.3 / 377.0 | |
| After | 3 | 3,846 | 2,625 | 1,221 | 2.308 | 200.0 / 379.1 | |

## 3 Causes and Fixes

### 3.1 Testbench

Three faults of the testbench kept the case from measuring the router.

1. The modulator model drained each beam at 800 Mb/s of frame bytes. The
   access push turns 800 Mb/s of 48-byte packets into 866.7 Mb/s of 52-byte
   frames, so the beam filled and credit held any design to
   800 / 866.7 × 2.083 = 1.923 Mpps. In the run before, the beam peaked at
   4,838 of its 8,192 bytes. The case now drains at the link's
   byte rate, 2 × 560 / 9 × 8 = 995.6 Mb/s.
2. The case ended 2 µs after the last packet left its uplink, because its
   packets may be dropped and the drain does not wait for them. The router's
   own transit time at 48 bytes is 3.1 to 3.9 µs, so the last packet of
   every port counted as dropped (transit ports 0, 1 and 3, sequence 2082).
   The case now waits at most 10 µs more for admitted packets and fails if
   any is left. The committed downlink, which falls 1 to 2 % behind in
   the access run, still fails on this check.
3. The 8-byte tag that names a packet was written before the IPv4 header,
   which overwrote it for packets shorter than 28 bytes. Such packets now
   carry a 6-byte tag after the header.

### 3.2 Downlink

The queue manager's reader takes the next dequeue of a port only after the
last word of the current packet has left it, so every clock that the
downlink holds a word adds to the reader's loop of about 46 clocks, against
48 clocks per packet at 2.083 Mpps. Two stalls were removed from
`downlink_rewrite.sv`.

* The access push read the next hop's label before it took the packet
  words, which held the stream for 4 to 5 clocks per packet. The label is
  now read beside the words, and only the record waits for it.
* The sop word waited one clock in the idle state before it was taken. It
  is now taken in the clock in which it is presented.

The framer in `downlink_tx.sv` read the next record only after the
`K_EOF` of the last frame, which takes two to three clocks and put idle
symbols between frames when the port was backlogged. It now releases the
record at `K_SOF` and keeps the two flags that the frame end needs, so the
next record is read during the frame. In the run before, the framer sent
58 symbols per 52-byte frame and a sent-count message at least every
16 frames, as the specification's frame format gives, so the shortfall was
in the gaps between frames. In the CI case `label_budget`, which backlogs
each access downlink with 120 packets, the carried rate rose from 2.05 to
2.12 to 2.13 Mpps with the three changes, against the 2.136 Mpps of the
specification.

Two faults were found on the way and fixed. A port that went down while
the rewrite was inside a packet left it waiting for an end word that never
came, and the scheduler of that port then waited forever (CI case
`reset_tx` with the changed timing). The rest of the packet is now given up
without a record. A start word inside a packet, which the reader sends
after an SRAM loss, now ends the cut packet as an aborted frame.

### 3.3 Transit Port 2

Transit port 2 stays behind in both runs. Its queue backs up in the first
microseconds, as every port's does (24 µs on the first packets), and a
backlogged queue reads every descriptor from the SRAM instead of from the
on-chip tail word. The reader then needs 48.9 clocks per record, at most
2.045 Mpps, so the backlog never drains. The cause is in the queue manager
and is not changed here. A run with seed 2 gave the same result
(2.001 Mpps on port 2). Section 7 gives the fix.

### 3.4 Access at 26 Bytes

The access variant cannot carry 26-byte packets at 800 Mb/s on one
downlink. A 30-byte frame is 36 symbols, so with the sent-count messages a
downlink carries 62.22 / 18.125 = 3.433 Mpps against the 3.846 Mpps offered,
10.7 % short. The specification's downlink rate section gives 46 bytes as the
shortest access packet carried at full rate, while its SRAM load section
takes 26 bytes as the worst size that the links carry. The run carried
2.31 to 2.33 Mpps, below even the link limit, because the reader needs
41.5 clocks per record.

## 4 Unit Timing and CI

The changed downlink was placed and routed out of context with
`make ports-ooc` (nextpnr, one thread, two runs side by side). Its maximum
frequencies in MHz are compared with the committed unit in the following
table, seed by seed. The committed figures of seed 2 are those of the
out-of-context record, and seed 1 was rerun here with the same result.

| Unit | Clock | Target | Committed | Changed |
|---|---|---:|---|---|
| downlink access | core_clk | 133.3 | 118.1 / 113.4 | 121.9 / 123.2 |
| downlink access | tx_sclk | 186.7 | 104.7 / 117.7 | 102.5 / 120.8 |
| downlink transit | core_clk | 133.3 | 113.2 / 121.1 / 119.9 / 119.2 | 112.9 / 119.4 / 116.8 / 116.8 |
| downlink transit | tx_sclk | 186.7 | 125.2 / 110.0 / 113.3 / 114.4 | 119.5 / 120.0 / 107.3 / 119.7 |

Both variants miss both targets, as before. The worst paths are the same
ones (the eligible-count update of the scheduler and the framer's word
take), and their logic is unchanged. The transit `core_clk` mean over four
seeds is 116.5 MHz against 118.4 MHz, inside a seed spread of 6 to 8 MHz.
The unit grew by 65 LUT4 and 16 FF (access) and 46 LUT4 and 61 FF
(transit). A first version of the framer that kept a second record register
added 3.4 % more cells and lowered the transit figures by about 5 MHz on
three seeds, and it was replaced by the release of the record at `K_SOF`.

On the changed tree with the committed testbench, `make test` passed all
37 cases of both variants, and `make flow-lint` and `make ports-lint` passed.

## 5 Run of Commit 64f02b5

`make test-full` was run on commit 64f02b5 with the testbench of bf5c492,
which holds the changes above together with the reworked queue manager,
access lookup and SRAM controller, and the committed full-rate list
(48 bytes in both variants, 49 and 26 bytes in access). The transit run at
26 bytes is not listed, because a 26-byte MPLS packet keeps 2 payload bytes,
which cannot hold the testbench's tag. The per-port figures are given in the
following table.

| Variant | Size | Port | Sent | Delivered | Dropped | Mpps | Latency mean / max (µs) |
|---|---:|---|---:|---:|---:|---:|---|
| access | 48 | 0 / 1 / 2 / 3 | 2,083 each | 2,083 each | 0 | 2.082 | 3.37 to 3.64 / 3.92 |
| access | 49 | 0 / 1 / 2 / 3 | 2,041 each | 2,041 each | 0 | 2.040 | 3.51 to 3.78 / 4.13 |
| transit | 48 | 0, 1, 3 | 2,083 each | 2,083 each | 0 | 2.128 to 2.129 | 5.39 to 5.63 / 24.46 |
| transit | 48 | 2 | 2,083 | 1,950 | 133 | 1.972 | 52.09 / 77.92 |
| access | 26 | 0 / 1 / 2 / 3 | 3,846 each | 2,573 to 2,585 | 1,261 to 1,273 | 2.262 to 2.272 | 205.7 to 207.6 / 394.6 |

The access runs at 48 and 49 bytes pass. The transit run fails on port 2 for
the cause of section 3.3, and the access run at 26 bytes fails for the cause
of section 3.4.

```
PASS access/full_rate: 48-byte packets at 800 Mb/s per uplink forwarded without loss [75 s]
FAIL transit/full_rate: admitted packets still queued 10 us after the drain began (3 errors) [66 s]
PASS access/full_rate: 49-byte packets at 800 Mb/s per uplink forwarded without loss [81 s]
FAIL access/full_rate: admitted packets still queued 10 us after the drain began (9 errors) [81 s]
```

## 6 Run of Commit daa7158

The same command was run on commit daa7158, which adds the registered fetch
plan and RAM outputs of the queue manager, the downlink hold and framer
changes and the lookup's decode changes. The results are given in the
following table.

| Variant | Size | Port | Sent | Delivered | Dropped | Mpps | Latency mean / max (µs) |
|---|---:|---|---:|---:|---:|---:|---|
| access | 48 | 0 / 1 / 2 / 3 | 2,083 each | 2,083 each | 0 | 2.082 | 3.47 to 3.74 / 4.33 |
| access | 49 | 0 / 1 / 2 / 3 | 2,041 each | 2,041 each | 0 | 2.038 to 2.040 | 3.62 to 3.91 / 4.25 |
| transit | 48 | 0, 1, 3 | 2,083 each | 2,083 each | 0 | 2.128 to 2.129 | 5.46 to 5.70 / 24.48 |
| transit | 48 | 2 | 2,083 | 1,879 | 204 | 1.900 | 69.55 / 111.51 |
| access | 26 | 0 / 1 / 2 / 3 | 3,846 each | 2,519 to 2,535 | 1,311 to 1,327 | 2.215 to 2.228 | 213.4 to 216.0 / 410.5 |

The access runs at 48 and 49 bytes still pass, with about 0.1 µs more
latency. Transit port 2 loses more than before (204 packets against 133),
because the registered fetch plan adds a cycle to a transit record with a
4-byte descriptor, which lengthens the reader's loop once the queue is
backlogged. The access run at 26 bytes falls from 2.27 to 2.22 Mpps for the
same reason.

## 7 Run with the Chained Reader

The queue manager's reader now continues with the next record of the same
queue from its unpacking window and reads four bytes past each record, so a
backlogged port needs 37.6 to 38.8 clocks per record instead of 52.6
(measured with a trace copy of the reader that is not in the repository).
The runs used the list lines `transit full_rate size=48 run_us=1000
limit_us=3000 wall_s=3000` and the same for access, with the other units as
they stood before commit ba01434. Transit port 2 now delivers 2,083 of 2,083
packets at 2.128 Mpps (latency mean 4.60 µs, max 24.56 µs) against 1,879
before, and every other port of both variants delivers 2,083 of 2,083 as
before. Access at 26 bytes rises from 2.22 to 3.34 Mpps per port, near the
3.433 Mpps downlink limit of section 3.4, and still fails.

| Run | Port | Delivered before | Delivered after | Mpps after | Latency mean / max after (µs) |
|---|---|---:|---:|---:|---|
| Transit 48 B | 0 | 2,083 | 2,083 | 2.128 | 5.42 / 24.17 |
| Transit 48 B | 1 | 2,083 | 2,083 | 2.129 | 5.47 / 24.27 |
| Transit 48 B | 2 | 1,879 | 2,083 | 2.128 | 4.60 / 24.56 |
| Transit 48 B | 3 | 2,083 | 2,083 | 2.129 | 5.64 / 24.49 |
| Access 48 B | 0 to 3 | 2,083 | 2,083 | 2.082 | 3.42 to 3.64 / 3.69 to 3.99 |

## 8 Run with the Dequeue Engine

Every line of `tests/cases/full.list` was run once with `make test-full` on
the tree of commit 930998c, where one dequeue engine has replaced the four
readers and the SRAM controller has its pad slices. Five of seven lines
pass. Both 26-byte lines fail, and the engine is slower there than the
readers were, because each step of a port waits for that port's turn of
four cycles. The access line at 26 bytes fell from 3.34 to 2.71 to
3.02 Mpps per port, and the transit line from 3.42 to 3.46 (readers, run of
the case's first version) to 2.67 to 2.89 Mpps. "Left" counts the packets
still queued when the run ended, which the case reports as dropped.

| Line | Port | Size | Sent | Left | Mpps | Latency mean / max (µs) | Result |
|---|---|---:|---:|---:|---:|---|---|
| access `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | | | pass |
| transit `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.128 | 6.31 to 6.50 / 24.42 to 24.72 | pass |
| access `full_rate size=49` | 0 to 3 | 49 | | 0 | | | pass |
| access `full_rate size=26` | 0 | 26 | 3,776 | 259 | 2.904 | 56.45 / 85.52 | fail |
| | 1 | 26 | 3,777 | 493 | 2.711 | 94.25 / 162.74 | |
| | 2 | 26 | 3,776 | 116 | 3.022 | 33.52 / 38.78 | |
| | 3 | 26 | 3,776 | 185 | 2.964 | 44.63 / 61.72 | |
| access `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.068 | 10.76 / 11.35 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 | 33.32 to 37.36 / 33.72 to 37.73 | |
| transit `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.115 | 12.40 / 29.56 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 to 0.068 | 33.95 to 36.91 / 45.78 to 52.55 | |
| transit `engine_rate_26` | 0 | 26 | 3,660 | 306 | 2.818 | 66.89 / 102.73 | fail |
| | 1 | 26 | 3,659 | 484 | 2.668 | 96.24 / 162.51 | |
| | 2 | 26 | 3,660 | 456 | 2.692 | 92.43 / 152.87 | |
| | 3 | 26 | 3,659 | 226 | 2.885 | 53.29 / 76.14 | |

The runner keeps one log per variant and case name, so the per-port
figures of the access lines at 48 and 49 bytes were overwritten by the
26-byte line and are not given. Both passed, which means that every packet
was delivered at no less than 98 % of the offered rate.

## 9 Run at 442f53d

`make test-full` was run on commit 442f53d, the tree of the release run,
with the access line at 49 bytes run again alone (its log is overwritten by
the 26-byte line otherwise). The same 49-byte line was also run on aad0c54
with no file changed. Four lines pass and three fail.

| Line | Port | Size | Sent | Left | Mpps | Latency mean / max (µs) | Result |
|---|---|---:|---:|---:|---:|---|---|
| access `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.081 to 2.082 | 4.02 to 4.24 / 4.49 to 5.01 | pass |
| transit `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.128 | 6.31 to 6.52 / 24.42 to 24.72 | pass |
| access `full_rate size=49` | 0 | 49 | 2,041 | 1 | 2.018 | 9.27 / 14.57 | fail |
| | 1 to 3 | 49 | 2,041 | 0 | 2.019 | 8.95 to 9.18 / 14.11 to 14.40 | |
| access `full_rate size=49`, aad0c54 | 0 and 3 | 49 | 2,041 | 1 each | 2.018 to 2.019 | 9.14 to 9.28 / 14.45 to 14.56 | fail |
| access `full_rate size=26` | 0 | 26 | 3,777 | 267 | 2.898 | 58.25 / 88.34 | fail |
| | 1 | 26 | 3,777 | 509 | 2.697 | 96.73 / 167.66 | |
| | 2 | 26 | 3,776 | 120 | 3.018 | 33.67 / 40.01 | |
| | 3 | 26 | 3,776 | 181 | 2.968 | 44.22 / 60.28 | |
| access `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.068 | 10.77 / 11.44 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 | 33.33 to 37.37 / 33.73 to 37.63 | |
| transit `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.115 | 12.33 / 29.57 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.068 | 34.00 to 36.88 / 45.79 to 52.58 | |
| transit `engine_rate_26` | 0 | 26 | 3,660 | 307 | 2.818 | 65.60 / 102.99 | fail |
| | 1 | 26 | 3,659 | 500 | 2.654 | 99.88 / 167.82 | |
| | 2 | 26 | 3,660 | 456 | 2.692 | 92.10 / 152.59 | |
| | 3 | 26 | 3,659 | 211 | 2.897 | 49.24 / 71.60 | |

The access line at 49 bytes passed with the engine when it was first run
(section 8) and fails on aad0c54 and on 442f53d alike, so it was lost
before this round's changes, between those runs, and the commit that lost
it was not searched for. Each port carries 2.018 to 2.019 Mpps against the
2.041 Mpps offered, the queues grow, and one packet on one or two ports is
still queued 11 µs after the drain begins, against a largest latency of
14.6 µs. The 26-byte lines carry what they carried in section 8 to within
1 %.

## 10 Run at 0c3769b

`make test-full` was run on commit 0c3769b, the tree of the release run
(the full report file keeps each line's figures apart, so no line was run
twice). Five lines pass and two fail.

| Line | Port | Size | Sent | Left | Mpps | Latency mean / max (µs) | Result |
|---|---|---:|---:|---:|---:|---|---|
| access `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.080 to 2.082 | 4.04 to 4.27 / 4.58 to 4.91 | pass |
| transit `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.128 | 6.34 to 6.57 / 24.45 to 25.20 | pass |
| access `full_rate size=49` | 0 to 3 | 49 | 2,041 | 0 | 2.020 to 2.021 | 8.49 to 8.77 / 13.54 to 13.80 | pass |
| access `full_rate size=26` | 0 | 26 | 3,776 | 260 | 2.903 | 56.86 / 85.77 | fail |
| | 1 | 26 | 3,777 | 506 | 2.700 | 93.76 / 167.09 | |
| | 2 | 26 | 3,776 | 118 | 3.019 | 33.81 / 39.71 | |
| | 3 | 26 | 3,776 | 181 | 2.968 | 44.31 / 60.31 | |
| access `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.068 | 10.79 / 11.43 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 | 33.36 to 37.40 / 33.67 to 37.68 | |
| transit `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.115 | 12.29 / 29.46 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 to 0.068 | 33.98 to 36.92 / 45.77 to 52.42 | |
| transit `engine_rate_26` | 0 | 26 | 3,660 | 339 | 2.790 | 73.29 / 114.12 | fail |
| | 1 | 26 | 3,659 | 489 | 2.664 | 98.56 / 163.53 | |
| | 2 | 26 | 3,660 | 458 | 2.690 | 92.61 / 153.25 | |
| | 3 | 26 | 3,659 | 252 | 2.863 | 57.52 / 85.24 | |

The access line at 49 bytes passes again, by a small margin. It was lost
at 3e7745d: run on worktrees of 930998c and 3e7745d alone, the line passed
on 930998c with a largest latency of 13.51 to 13.87 µs and failed on
3e7745d with 14.02 to 14.56 µs, one packet on ports 0 and 3 still queued
11 µs after the drain began. Its latency grows through the run, because
the engine carries each port at barely more than the offered 2.041 Mpps
(the four readers of 64f02b5 kept it at 4.13 µs), and the clear release of
3e7745d added about 0.5 µs. At 0c3769b the largest latency is 13.80 µs
again. Both 26-byte lines carry what they carried at 442f53d to within
1 %.

## 11 Run at d069c2c

`make test-full` (the same list run by `tb/run_cases.py` with four jobs)
was run on the tree of commit d069c2c, seed 1. The dequeue engine now
overlaps a record of another queue with the one before it, and the list
has six new lines of the spread-queue load (`engine_rate_spread`: every
uplink at 800 Mb/s of 48-byte packets to the sixteen beams in turn). Eight
lines pass and five fail.

| Line | Port | Size | Sent | Left | Mpps | Latency mean / max (µs) | Result |
|---|---|---:|---:|---:|---:|---|---|
| access `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.081 to 2.082 | 3.97 to 4.16 / 4.38 to 4.70 | pass |
| transit `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.128 | 6.24 to 6.47 / 24.73 to 25.12 | pass |
| access `full_rate size=49` | 0 to 3 | 49 | 2,041 | 0 | 2.019 to 2.020 | 8.74 to 9.06 / 13.75 to 14.17 | pass |
| access `full_rate size=26` | 0 | 26 | 3,776 | 186 | 2.964 | 43.36 / 61.67 | fail |
| | 1 | 26 | 3,777 | 341 | 2.836 | 67.93 / 112.35 | |
| | 2 | 26 | 3,776 | 97 | 3.037 | 30.40 / 33.05 | |
| | 3 | 26 | 3,776 | 144 | 2.999 | 38.41 / 48.23 | |
| access `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.068 | 10.72 / 11.34 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 | 33.54 to 37.08 / 36.30 to 37.52 | |
| transit `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.115 | 12.24 / 29.04 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 to 0.068 | 33.83 to 36.96 / 45.61 to 52.55 | |
| transit `engine_rate_26` | 0 | 26 | 3,660 | 270 | 2.848 | 60.01 / 91.07 | fail |
| | 1 | 26 | 3,659 | 361 | 2.771 | 75.25 / 121.46 | |
| | 2 | 26 | 3,660 | 425 | 2.718 | 86.82 / 142.58 | |
| | 3 | 26 | 3,659 | 187 | 2.918 | 47.72 / 63.24 | |

The spread-queue lines load each uplink for 500 µs (1,042 packets a
downlink). Backlog is the packets queued for a downlink at 20 µs after the
first packet sent and at the last one sent, and a line passes when every
downlink keeps 98 % of 2.083 Mpps and its last packet leaves within 20 µs
of the last one sent.

| Line | Mpps | Backlog | Last out after last sent (µs) | Result |
|---|---|---|---|---|
| access, one class | 2.080 to 2.083 | 10 to 11 → 12 | 5.58 to 5.68 | pass |
| transit, one class | 2.083 to 2.085 | 8 → 8 to 9 | 3.66 to 4.32 | pass |
| access, random classes | 2.018 to 2.035 | 13 to 15 → 37 to 45 | 17.61 to 20.94 | fail |
| transit, random classes | 2.053 to 2.062 | 11 to 12 → 22 to 27 | 10.45 to 11.90 | pass |
| access, one beam, random classes | 1.935 to 2.005 | 13 to 14 → 52 to 85 | 24.06 to 39.73 | fail |
| transit, one beam, random classes | 2.030 to 2.039 | 8 to 12 → 32 to 37 | 13.63 to 16.16 | fail |

At a4a57f5 the one-class lines carried 1.526 to 1.547 Mpps (access) and
1.697 to 1.711 Mpps (transit), with the backlog growing to 273 to 284 and
193 to 201 packets. The 26-byte lines carry 0.6 to 5 % more per port than at 0c3769b.
The random-class lines still fail, because the scheduler decides early only
for another beam (Payload Router Known Issues, section 2.2).

## 12 Run at 3d8b58f

The seven lines other than the spread-queue load were run by
`tb/run_cases.py` with four jobs on the tree of commit 3d8b58f, seed 1. The
six spread-queue lines were run on the same RTL before it was committed
(`runs/2026-12-24-1230-class-rate.md`). The scheduler now also decides early
on the pending beam, and the engine pushes a record's tail word behind its
owed reads. Eleven lines pass and the two 26-byte lines fail.

| Line | Port | Size | Sent | Left | Mpps | Latency mean / max (µs) | Result |
|---|---|---:|---:|---:|---:|---|---|
| access `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.081 to 2.082 | 3.95 to 4.16 / 4.31 to 4.74 | pass |
| transit `full_rate size=48` | 0 to 3 | 48 | 2,083 | 0 | 2.128 | 6.25 to 6.48 / 24.56 to 25.16 | pass |
| access `full_rate size=49` | 0 to 3 | 49 | 2,041 | 0 | 2.019 to 2.020 | 8.74 to 9.05 / 13.86 to 14.23 | pass |
| access `full_rate size=26` | 0 to 3 | 26 | 3,776 | 96 to 97 | 3.037 to 3.038 | 30.21 to 30.43 / 32.81 to 33.30 | fail |
| access `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.068 | 10.63 / 11.21 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 | 33.29 to 37.00 / 36.09 to 37.40 | |
| transit `engine_rate_chain` | 0 | 48 | 2,083 | 0 | 2.115 | 11.98 / 28.45 | pass |
| | 1 to 3 | 1,500 | 67 | 0 | 0.067 to 0.068 | 33.64 to 36.90 / 45.64 to 52.68 | |
| transit `engine_rate_26` | 0 to 3 | 26 | 3,659 to 3,660 | 95 to 96 | 2.994 to 2.995 | 32.31 to 32.53 / 33.30 to 34.18 | fail |

| Line | Mpps | Backlog | Result |
|---|---|---|---|
| access, one class | 2.080 to 2.083 | 8 → 9 to 10 | pass |
| transit, one class | 2.083 to 2.085 | 7 → 7 to 8 | pass |
| access, random classes | 2.080 to 2.083 | 8 → 9 to 10 | pass |
| transit, random classes | 2.078 to 2.085 | 6 to 7 → 7 to 9 | pass |
| access, one beam, random classes | 2.080 to 2.085 | 8 to 9 → 8 to 10 | pass |
| transit, one beam, random classes | 2.083 to 2.085 | 7 → 7 to 8 | pass |

The 26-byte lines now carry the same rate on every port, 3.037 Mpps
(access) and 2.995 Mpps (transit) of 3.846 offered, against 2.836 to 3.037
and 2.718 to 2.918 Mpps at d069c2c, and the packets left at the end fell
from 97 to 425 to 95 to 97 a port. The access line at 49 bytes passes with
a largest latency of 14.23 µs.

## 13 Not Run

The runs above take about a minute each, so the rates hold over 1 ms only.
