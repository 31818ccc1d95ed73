.. ============================================================================
.. tb.rst — top-level testbench of the router
.. ============================================================================

==================
Testbench
==================

1 Design
========

The testbench drives ``router_top`` through models of the boards around it and
checks every choice that the router makes against the reference model. It runs
in Verilator 5 with timing, from a C++ driver (``tb/tb_main.cpp``), and one
build per variant serves every case. A case is picked at run time with
``+case=<name>``.

The board models are listed below.

==================  ===========================================================
Model               Behaviour
==================  ===========================================================
``demod_tx``        One per uplink. Serializes symbols on two lanes at
                    560 Mb/s with a forwarded 280 MHz clock, edge aligned.
                    Its bit clock drifts by a random walk within ±100 ppm.
                    Sends training until the credit line reports lock, then
                    16 alignment pairs, frames with CRC-32, a sent-count
                    message after at most 8 frames or 200 pairs, and an
                    alignment pair every 4,000 pairs. Starts a frame only
                    when the uplink FIFO credit allows it.
``mod_rx``          One per downlink. Samples both lanes half a bit after
                    each clock edge, finds the bit offset on 32 training
                    symbols, pairs the lanes on an alignment pair, deframes
                    and checks CRC-32. Holds 8,192 bytes per beam, drained at
                    a set rate, and returns STATUS and four CREDIT messages
                    in turn on its Manchester credit line from its own
                    drifting clock.
``zbt_sram``        Two of them, 1M x 36 each. An address and command every
                    cycle, write data two edges after its address, read data
                    driven 3.8 ns after the next edge and held 1.5 ns past
                    the one after, both seen at the FPGA pins 4.5 ns later
                    (board delays below). Bits of a stored word can be
                    flipped.
``spi_host``        Mode 0 at 12.5 MHz. Register write, read and a frame one
                    bit short. Table window writes and reads.
==================  ===========================================================

The SRAM feedback inputs return the SRAM clock over a 1.2 ns trace. The
reference clocks run at 25 MHz (+20 ppm) and 40 MHz (−30 ppm).

The primitive models switch with no delay, so the SRAM models add the board
delays of the SRAM controller's I/O timing budget. Clock, address, control and
write data reach the SRAM 4.0 ns after the FPGA edge (I/O-cell clock to pad of
3.5 ns and a 0.5 ns trace), and read data returns over another 0.5 ns trace.
Because the outbound paths are matched, the models sample them at the FPGA
pins and move only the returning data by the whole 4.5 ns. A read issued in
``sram_clk`` cycle *a* is then valid at the FPGA pins from 2.61 to 3.30 cycles
after the address leaves at *a* + 1, around the capture edge at *a* + 4.

2 Checks
========

2.1 Link level
--------------

Every packet carries an eight-byte tag at its end (0xC3, 0x5A, port, case,
sequence number), so each frame that leaves a downlink is matched to the
packet that entered. A frame fails the check when its tag is unknown, when it
is the second frame of one packet, when its packet was sent damaged, when it
leaves on the wrong beam, or when its bytes differ from the packet after the
expected rewrite. The rewrites accepted are the TTL or hop limit decrement
with a valid IPv4 checksum, the access push of one label with S set and TTL
255, a label swap that keeps TC and S, and a pop to the inner packet.

The modulator model reports every CRC error, code error, cut frame, abort and
buffer overrun of a beam. A case that expects none fails on any of them.

2.2 Merge and decisions
-----------------------

The testbench reads the observation signals of the interface specification in
``core_clk`` and checks the merge itself. A grant must go to the first port
after the last granted one whose frame became visible in an earlier cycle,
and each visible frame must match, by length, the next good frame that its
demodulator sent. This ties each merge sequence number to one packet, so the
decision and admission of every packet can be compared with what the case
expects.

A packet that a case expects to be punted may instead be dropped with reason
PUNT_FULL or PUNT_RATE, because the punt FIFO and its rate limit decide that.
The reference model checks the choice exactly. The ``exceptions`` case raises
the punt rate and burst for its first part and accepts no such drop there.

After a core reset the merge starts again at sequence 0 and ``core_time`` 0,
and the uplinks skip the frames committed before it, so the next visible
frame of each port may pass over any number of frames sent earlier. The
model then restarts with its table contents kept, as the table RAMs keep
theirs.

2.3 Reference model
-------------------

Every event goes to the reference model through its DPI functions in the
order that the model requires: grants, decisions, admissions and schedule
decisions first, then visible, eligible, credit, dequeue, page-free, flush and
port events, then host register accesses. A host access is stamped with the
cycle of its last SCK rising edge, which is the earliest cycle at which it can
take effect. Each output frame is compared byte for byte with the next frame
that the model scheduled on that port. After a flush or a port going down,
frames that the model scheduled but the router cut are passed over.

A build whose model does not compile still runs, and every case of it fails
with the reason that the model comparison was not made.

2.4 Timing checks
-----------------

The SPI host checks that MISO does not change within 5 ns before or 2 ns
after a rising SCK edge while it samples. Both figures are assumed host
figures. The SRAM models check that both SRAMs get the same address and
commands every cycle, and count reads of words never written.

3 Cases
=======

The CI set is listed in ``tests/cases/ci.list`` and run by ``make test``.
CI has the machine to itself, so both variants build at once on six cores
each (``TB_BUILD_JOBS``) and the cases run twelve at a time (``TB_JOBS``).
Each case prints ``PASS`` or ``FAIL`` with a reason, and the runner closes
with ``N passed, N failed``, then the number of known misses, and a non-zero
exit on any failure. A case with no verdict, a crash, a run past its time
limit or a testbench that did not build counts as failed.

A case that fails on a known fault of a unit is listed in
``tests/cases/known_misses.txt`` with the unit and a one-line reason. The
runner reports it as ``MISS`` and does not count it as failed. A listed case
that passes is reported as an unexpected pass and counted as failed, and so
is a listed case that is not in the case list, so the list follows the
faults it names.

The latest run of the set gave 37 passed and 0 failed, with no known
misses. The cases are listed below.

=====================  =========================================================
Case                   Stimulus and pass condition
=====================  =========================================================
``ipv4_mix``           96 IPv4 packets of 48 to 600 bytes over four routes,
                       and one miss per port
``ipv6_mix``           80 IPv6 packets (access only)
``mpls_mix``           96 packets of IPv4 and labelled traffic, swap and pop
``label_like_ipv4``    48 labelled packets; transit swaps them to out label
                       0x45000, so each record starts like an IPv4 header, and
                       access pops them for delivery; none is aborted, the
                       swap keeps its label and the pop is not pushed
``stall_credit``       48 packets of 200 to 400 bytes into beam 0, drained at
                       400 Mb/s, behind full-rate traffic to other beams; no
                       beam buffer holds more than 8,192 bytes
``crc_cut``            One in five frames good; CRC errors, cut frames, aborts
                       and code errors, and two sent-count messages lost per
                       port; no damaged frame forwarded, every good one is
``exceptions``         Reasons 1 to 7 on every port, the reserved protocol
                       code, a 16-byte packet, a red policer and the punt rate
                       limit; the punt FIFO holds a record with a reason
``b2b_policer``        40 back-to-back 48-byte packets on one policer; every
                       colour matches the two-rate marker at the packet's
                       merge time
``b2b_queue``          64 back-to-back 48-byte packets on one queue, sent out
                       in merge order
``label_budget``       120 48-byte packets per port, one downlink each; every
                       downlink carries at least 2.0 Mpps (access frames are
                       52 bytes)
``desc_upset_single``  A packet held in the buffer behind a full beam; one bit
                       of its descriptor flipped; the packet leaves intact
``desc_upset_double``  Two bits flipped; the packet is not forwarded and its
                       queue is flushed
``read_before_write``  One 1,500-byte packet into an empty queue of an idle
                       port with credit; no read of an unwritten word
``wred_congestion``    60 packets of 300 bytes into a stalled beam with a WRED
                       profile of 2,000 to 6,000 bytes; WRED drops seen
``wred_after_drain``   The same, then the queue drains and 12 more packets
                       arrive; none of them is dropped
``strict_weighted``    Four ports into one held beam with classes 0 to 3;
                       every strict packet leaves before any weighted one
``spi_slowest``        Unknown addresses in and outside every unit, a table
                       window round trip, a frame one bit short
``reset_core``         ``core_rst`` alone for 3 us in mid-traffic, a register
                       read right after it, then traffic that must all pass
``reset_sram``         ``sram_rst`` alone for 2 us in mid-traffic, then traffic
``reset_tx``           ``tx_rst`` alone for 2 us, downlinks rejoin, traffic
``uplink_clock_stop``  Uplink 1 clock stopped for 30 us in the middle of a
                       600-byte frame; the port rejoins within 1 ms of the
                       clock's return and the cut frame is never forwarded
``modulator_silent``   Downlink 2 credit line silent; the other three
                       downlinks carry on with no error, and downlink 2
                       forwards again after it returns
=====================  =========================================================

The link models are also checked against each other (``link_selftest``), once
clean and once with one planted CRC error, which must fail.

A domain reset is applied by forcing the reset input of every unit in that
domain and releasing it on a clock edge of the domain, so that the case sets
its length and its release edge. The shell's CONTROL register also resets one
domain alone, for a fixed 64 cycles, but no case uses it. An uplink domain
reset comes from stopping its clock, and a downlink port reset from a silent
credit line.

4 Full-Rate Runs
================

``make test-full`` runs ``tests/cases/full.list`` outside CI. Each uplink sends
packets of one size at 800 Mb/s for 1 ms to its own downlink, and each run
reports throughput, drops and mean and largest latency per port. The sizes are
48 bytes (8.33 Mpps in all) in both variants and 49 bytes in the access
variant, which is one byte past a 64-bit word and so takes the most core bus
and uplink FIFO words per byte. None of these runs has been made yet.

5 Four-State and Netlist Runs
=============================

Icarus cannot read the SystemVerilog sources, so ``make tb-fourstate`` has
Yosys elaborate them into plain Verilog (``proc``, and ``bwmuxmap`` for the
bit-wise multiplexers that the Verilog writer cannot print, with no
optimization or technology mapping) and runs that in Icarus with the
primitive models. The I/O buffer declarations of the flow stand in for BB
during elaboration, and the block RAM model is cut out of the Yosys cell
library, whose other cells would clash with the primitive models. The
elaborated netlist has its variant built in. Every control
output (IRQ_N, MISO, the SRAM address and controls, the credit and downlink
LVDS outputs) is sampled at 40 MHz from 10 us after reset to 40 us and must
never be unknown. The SRAM data buses are pulled low in this run.

``make tb-netlist`` builds the testbench around the netlist that the flow
writes (``router_top_synth.v`` in the folder of the synthesis profile,
``fast`` unless ``TB_NETLIST_PROFILE`` names another) with the Yosys cell
models and runs the ``smoke`` case. A netlist has no observation signals, so only the link-level
checks apply. Both targets fail when their input cannot be made, for example
when the sources do not elaborate in Yosys or the netlist is missing.

The four-state run of the access variant passed with 1,200 samples of 80
control outputs and none unknown. The transit variant has not been run. The
netlist run has no result yet. The synthesized netlist instantiates
MULT18X18D with every register off, which the Yosys cell models do not
cover, so a model of that mode was added to the primitive models, and the
netlist testbench has not been built since.

6 Not Covered
=============

TABLE_ERROR cannot be caused from the pins, because the table window adds
check bits on every write, so no case reaches it. Setup and hold on the SRAM
and LVDS pins are left to static timing. The SRAM models place the read data
with the budget's nominal board delays but do not vary them over the corners.
