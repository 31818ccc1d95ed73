.. ============================================================================
.. floorplan.rst — shell regions, block RAM sites and register spacing
.. ============================================================================

================
Router Floorplan
================

1 Design
========

Both router images use one floorplan. The shell logic is held in six regions
beside its pins, and every block RAM of both variants is locked to one EBR
site. The core logic (ingress, lookup, policer, queue manager and the
``core_clk`` side of the ports) is not held, and the placer puts it in the
rest of the die and in the free sites of the shell regions.

The nextpnr script ``flow/floorplan.py`` applies the floorplan, and both
variants run it unchanged. Before placement it reads the regions and the
instances that they hold from ``constraints/regions.tsv`` and the block RAM
sites from ``constraints/ebr_table.txt``. Both placers can leave a held cell
outside its region, the static placer in its final legalisation and the
HeAP placer in its refinement, so before routing the script moves every
such cell to the nearest free site of its region at which the slice stays
legal. After routing it checks that every held cell lies inside its region
and stops the run otherwise. The floorplan is applied with ``make pnr
FLOORPLAN=1``.

The device figures used here come from the nextpnr database of the
LFE5U-85F-7BG554 and are given in the following table. Y 0 is the top edge.

=========================  ======================================================
Item                       Value
=========================  ======================================================
Die                        126 x 95 tiles (X 0 to 126, Y 0 to 95)
Logic tiles                X 2 to 124, Y 2 to 93, 85 rows of logic per column
Sites per logic tile       8 LUT4 (``TRELLIS_COMB``) and 8 flip-flops
EBR rows                   Y 22, 46, 70 and 82
EBR sites per row          52, from X 4 to X 120, none from X 65 to X 68
Left pins (banks 7, 6)     X 0, Y 11 to 92
Right pins (bank 2)        X 126, Y 11 to 44
SRAM A pins (banks 0, 1)   Y 0, X 6 to 58 (address, control), X 60 to 112 (data)
SRAM B pins (banks 3, 4)   X 126, Y 47 to 92, and Y 95, X 107 to 121
=========================  ======================================================

1.1 Instance Paths
------------------

A region holds cells by their instance path, so every cell name must begin
with it. A flattened synthesis does not guarantee that, because ABC9 and
``autoname`` name a LUT after one of its nets, which can belong to another
unit. With ``FLOORPLAN=1`` the synthesis therefore keeps the modules of the
``keep`` line of ``constraints/regions.tsv`` as their own hierarchy
(``SYNTH_KEEP``). nextpnr flattens them when it reads the netlist and names
each cell ``<instance path>.<cell>``. The packer names the cells that it
creates (the halves of a carry cell, for example) with a leading ``$``, and
they take the region of the cells packed with them.

Constants do not cross a kept boundary, so the kept netlist is larger, as the
following table of the full synthesis shows. The flattened figures are those
of the runs without regions at commit aeb39b8, the kept figures include the
register stages of section 5.

=======  ===========================  ===========================  ===========
Variant  LUT4 flattened / kept        FF flattened / kept          LUT4 added
=======  ===========================  ===========================  ===========
Access   46,444 / 47,180              40,720 / 41,227              1.6 %
Transit  39,241 / 39,966              32,554 / 33,069              1.8 %
=======  ===========================  ===========================  ===========

2 Regions
=========

The regions are listed in the following table. The held cells are the
logic cells (``TRELLIS_COMB``) of the access and the transit image that the
pre-place script counted in the full-chip runs of section 6. Each shell
region is sized to about 70 % of its LUT sites.

============  ===============  =====================================  =========  ===============  ===========
Region        Tiles (X, Y)     Holds                                  LUT sites  Held             Fill
============  ===============  =====================================  =========  ===============  ===========
left          2-17, 2-93       ``rx_sclk`` side of uplinks 0 and 1,   10,880     7,655 / 7,624    70 % / 70 %
                               ``tx_sclk`` side of downlinks 0 to 3
                               and of their FIFOs, ``tx_rst``
upper_right   109-124, 2-45    ``rx_sclk`` side of uplinks 2 and 3,   5,248      3,714 / 3,722    71 % / 71 %
                               host, first register bus stages,
                               clock and reset control
sram_a_left   6-58, 2-4        SRAM A address and control pads,       1,272      0 / 0            0 %
                               pad reset synchronizer
sram_a_right  60-108, 2-4      SRAM A data pads                       1,176      1 / 1            0 %
sram_b        117-124, 46-93,  SRAM B pads, pad reset synchronizer    3,232      1 / 1            0 %
              104-116, 90-93
sram_core     96-108, 8-23     ``sram_clk`` side of the controller    1,456      951 / 951        65 %
                               and its FIFOs, ``sram_rst``
============  ===============  =====================================  =========  ===============  ===========

A region row with a clock holds only the registers of that clock and the
logic whose register loads all have it. The port regions thereby take the
``tx_sclk`` sides of the downlink FIFOs, and the SRAM core takes the
``sram_clk`` side of the controller. The ``core_clk`` sides stay with the
core logic.

The SRAM pad registers are I/O cells, so the three SRAM pad regions hold no
logic today beyond the pad reset synchronizers. When the controller is split
into pad slices, each slice's instance path replaces the pad instances in
``constraints/regions.tsv``, one line per slice. Only the last route stage
of a slice should be held beside its pads (SRAM Controller,
section 1.1), so that its earlier stages can sit along the route.

2.1 Core Region Fill
--------------------

The core region is the die less the shell regions, 83,640 − 23,264 = 60,376
LUT sites. If the core logic were held out of the shell regions, its fill
would follow from the measured counts as given in the following table.

=======  ===========  ==========  ==========  ===================  =========
Variant  Logic cells  Shell held  Core cells  Core fill, held out  Whole die
=======  ===========  ==========  ==========  ===================  =========
Access   68,396       12,322      56,074      92.9 %               81.8 %
Transit  57,278       12,299      44,979      74.5 %               68.5 %
=======  ===========  ==========  ==========  ===================  =========

The access image would fill a held-out core region far above the limit of
about 75 % per image (Payload Router Plan Review Results, finding 20), so
the core logic is not held and may use the free 30 % of the shell regions. The whole-die figure then applies. The access
image is 5,666 logic cells above 75 % of the die (62,730) before the fifth
class's growth is reserved, which the floorplan cannot provide.

3 Block RAM Sites
=================

Every block RAM of both variants has a line in ``constraints/ebr_table.txt``.
A line names a store, its EBR row and a column range. Its blocks take a
centred run of the free sites of that range, in the order of the lines, so
a store listed first keeps its sites inside the run of a later one. The
script stops the run when a block matches no line, or when a line matches no
block or does not fit. The sites are given in the following table.

===========  ========  ===  ========  ======  ===================================
Store        Variant   Row  Columns   Blocks  Note
===========  ========  ===  ========  ======  ===================================
uplink_0     both      46   4-6       2       Beside the left region
uplink_1     both      46   8-10      2
uplink_2     both      46   114-116   2       Below the upper right region
uplink_3     both      22   118-120   2       Inside the upper right region
downlink_0   both      22   4-6       2       Inside the left region, one per
downlink_1   both      70   4-6       2       downlink near its pins
downlink_2   both      82   4-6       2
downlink_3   both      46   13-15     2
sram         both      22   93-100    4       Inside the SRAM core region
ingress      both      82   8-17      5
qm_link      both      22   46-91     20      Toward the SRAM core
qm_state     both      46   69-78     5
qm_head      both      46   80-84     3
qm_tail      both      46   87-91     3
qm_counts    both      46   93-100    4
v6_nodes     access    46   35-42     4       Inside the IPv6 leaf band
v6_leaf_a    access    46   17-62     17      Check groups 0 and 1
v6_leaf_b    access    22   8-44      17      Check groups 2 and 3
v4_nodes     access    70   87-96     5       Inside the IPv4 leaf band
v4_leaf_a    access    70   51-118    25      Check group 0
v4_leaf_b    access    82   64-118    24      Check group 1
label        access    70   28-49     10
next_hop     access    70   8-24      8
policer      access    82   19-62     20
label_a      transit   70   19-109    40      Banks 0 to 7
label_b      transit   82   24-114    40      Banks 8 to 15
policer      transit   22   15-37     11
===========  ========  ===  ========  ======  ===================================

The access image uses 190 of the 208 sites and the transit image 151. The
access leaves keep the four rows of the layout that first routed the access
image (IPv6 in rows 46 and 22, IPv4 in rows 70 and 82), each leaf now with
its node store inside its band. The transit label table takes rows 70 and
82, the nearest pair.

3.1 Lookup Hops
---------------

A hop's distance is the largest Manhattan distance between a block of one
store and a block of the other. A hop needs one route cycle per spacing of
section 4, 56 tiles in ``core_clk``. A route cycle in the RTL is a
register-to-register transfer after the last logic of the source level,
with at most an address select in front of the block. The cycles were
counted in ``rtl/lookup/lookup.sv``, ``lookup_leaf.sv`` and
``lookup_table.sv`` at commit aeb39b8. A node level's compare register
feeds the leaf's port address register, which feeds the blocks. A route
result enters the track line and shifts to cycle 40, whose register drives
the next-hop address through the maintenance select. The hops are given in
the following table.

===========================  =====  ======  ======  ============================================
Hop                          Tiles  Needed  In RTL  Transfers
===========================  =====  ======  ======  ============================================
IPv6 nodes to leaf, row 46   27     1       2       Compare register, port address, blocks
IPv6 nodes to leaf, row 22   58     2       2       Compare register, port address, blocks
IPv4 nodes to leaf, row 70   45     1       2       Compare register, port address, blocks
IPv4 nodes to leaf, row 82   44     1       2       Compare register, port address, blocks
IPv6 leaf, row 46, to next   78     2       2       Track 39 to 40, address select to blocks
hop
IPv6 leaf, row 22, to next   84     2       2       Track 39 to 40, address select to blocks
hop
IPv4 leaf, row 70, to next   110    2       4       Track 37 to 40, address select to blocks
hop
IPv4 leaf, row 82, to next   122    3       4       Track 37 to 40, address select to blocks
hop
Label to next hop            41     1       3       Track 38 to 40, address select to blocks
Transit label, row 70 and    107    2       1 each  Address register out to the blocks, bank
row 82                                      way     output registers in to the bank select
===========================  =====  ======  ======  ============================================

No access hop is short of route cycles. The IPv6 hops to the row-22 leaf
half and to the next hop have none to spare. The IPv6 node store can move
to columns 31 to 37, which brings its farthest leaf block to 53 tiles. That
was not done for the runs of section 6.

The transit label table is one tile over. Its two rows are 107 tiles apart
at their ends, but its paths run from one address register out to the
blocks and from the bank output registers in to the bank select, and each
leg is at most 57 tiles from the middle of the two rows. With that register
and the select placed there, one cycle each way covers 57 of the 56 tiles
of a spacing. A second cycle on either leg, or the table narrowed to 39
columns by a third row, would be needed to meet the spacing strictly.

4 Register Spacing
==================

A path that crosses the die gets a register stage at every spacing, so that
no stage spends more than half its clock period in routing. The other half is
left for the logic at the ends of the stage and the clock-to-output time of
0.46 ns. The spacing is the distance at which the 90th percentile of routed
delay reaches half the period.

The routed delays were read with ``flow/route_delay.py`` from the routed
netlists of the two runs without regions at commit aeb39b8 (access seed 14
and transit seed 1, static placer). Every connection of a net with at most
four loads was counted, with global clocks, carry chains and LUT RAM write
paths left out. The delays by distance are given in the following table.

=========  ================  ================  ================  ================
Tiles      Access median     Access p90        Transit median    Transit p90
=========  ================  ================  ================  ================
0-9        0.70 ns           1.25 ns           0.66 ns           1.16 ns
10-19      1.61 ns           2.30 ns           1.51 ns           1.96 ns
20-29      2.18 ns           2.91 ns           2.04 ns           2.57 ns
30-39      2.68 ns           3.35 ns           2.60 ns           3.28 ns
40-49      3.13 ns           4.07 ns           3.19 ns           3.98 ns
50-59      3.71 ns           4.87 ns           3.59 ns           4.36 ns
60-69      4.26 ns           6.11 ns           4.03 ns           4.48 ns
70-79      5.36 ns           6.74 ns           4.24 ns           4.94 ns
80-89      4.82 ns           5.68 ns           4.43 ns           5.66 ns
90-99      5.03 ns           5.33 ns           5.28 ns           5.74 ns
100-109    5.36 ns           5.61 ns           5.53 ns           5.75 ns
=========  ================  ================  ================  ================

The access image spends more time per tile beyond 50 tiles, because its
nets detour around the congestion of the lookup. Half a period is reached
at the distances of the following table, interpolated between the bin
centres. The third column comes from the transit run with the block RAM
table of section 6, which the script also read. One floorplan serves both
images, so the smallest figure sets each spacing.

===========  ========  ========  ========  =========  ===============  =======
Clock        Period    Routing   Access    Transit    Transit, table   Spacing
===========  ========  ========  ========  =========  ===============  =======
core_clk     10.00 ns  5.00 ns   56 tiles  75 tiles   58 tiles         56
sram_clk     7.50 ns   3.75 ns   40 tiles  41 tiles   44 tiles         40
Port SCLK    7.14 ns   3.57 ns   38 tiles  39 tiles   40 tiles         38
===========  ========  ========  ========  =========  ===============  =======

These spacings are shorter than the 70 tiles in ``core_clk`` and 45 in
``sram_clk`` and the port clocks that the plan review set as a first figure
(Payload Router Plan Review Results, finding 27). The SRAM pad stage count
is unchanged by them, because the farthest slice, 119 tiles from a core
part between the SRAM edges, needs three hops at either spacing (SRAM
Controller, section 1.1).

5 Region Boundaries
===================

Every signal between two regions must leave a register and enter a
register, with no logic between. ``flow/region_check.py`` checks this on
the synthesized netlist with the units kept (``make flow-region-check``). It
assigns each cell to its region with the rules of the pre-place script, and
the cells of no row to the core region, and lists every net whose driver is
not a register output or one of whose loads in another region is not a
register input. Flip-flop data, enable and reset inputs, every block RAM
input and the write inputs of a LUT RAM count as register inputs. Pad
buffers and clock cells are left out. The check fails on any such net and
when no net crosses a boundary, and its self-test shows both a caught and a
clean crossing.

The boundaries of ``router_core`` and ``router_top`` cross register to
register as follows:

* The register bus leaves the host through its own first stage of each
  unit's slice, which sits in the upper right region.
* The time base and scrub tick get one register in the core, and the status
  toward the host two, the second in the upper right region.
* The SRAM reset synchronizers take their request from a register, which
  ``clear`` sets at once.

The transmit reset synchronizer still takes ``clear``, the host's request and
the transmit PLL lock through logic, because a lost lock must assert it
without a running clock. The check gives the results of the following table.

=======  ================  ===============  ==============
Variant  Boundary loads    Offending nets   Boundaries
=======  ================  ===============  ==============
Access   18,875            89               46
Transit  18,622            90               48
=======  ================  ===============  ==============

The offending nets apart from the transmit reset lie inside units and are
given in the following table, the same in both variants.

============================  ===========================================================
Boundary                      Nets
============================  ===========================================================
Uplink core side to           ``reader_gray`` and ``reader_frames_gray`` leave
``rx_sclk`` side              ``uplink_port`` through an adder and logic into the
                              synchronizers. ``hold`` enters the reset logic of
                              ``uplink_rx``.
Downlink core side to         ``meta_word`` and the meta FIFO write enable come from
``tx_sclk`` side              logic. ``port_down`` enters ``downlink_tx`` from logic.
Downlink ``tx_sclk`` side to  ``credit_beam_tx`` and ``credit_value_tx`` enter core logic
core side                     and the register bus read. ``status_tx`` leaves through
                              logic.
Queue manager to SRAM core    ``sram_cmd_addr`` and ``sram_cmd_write`` come from logic
                              into the command FIFO.
SRAM controller core to       ``addr_next``, ``addr_ce_n``, ``addr_we_n`` and
pads                          ``oe_n_next`` leave through logic. ``write_stage_valid``
                              enters the data pad's enable logic.
SRAM controller, both sides   ``core_word``, ``wd_wr_data`` and the read data FIFO's
                              write side (16 nets) cross between the ``core_clk`` and
                              ``sram_clk`` parts through logic.
``clear`` and ``core_rst``    Used as logic inputs in the downlink, the SRAM
                              controller, the lookup, the policer, the port FIFOs
                              (``async_fifo``) and ``uplink_rx``.
============================  ===========================================================

6 Full-Chip Runs
================

The full-chip runs are recorded in ``runs/2026-12-22-1615-floorplan.md``. No
run with the regions reached routing. The HeAP placer found no legal site
within its attempt limit for held flip-flops of the port regions, and
without a limit it ran for minutes per iteration. The static placer did not
finish its final strict legalisation of either image in over an hour,
because its global placement does not see the regions and its legaliser
widens the search around each held cell one tile at a time. The block RAM
table alone, on the same kept netlists, was run with the static placer on
both images, as given in the following table with the runs without it at
aeb39b8.

==================  ===================  ==================  ===================  =================
Figure              Access s14, aeb39b8  Access s14, table   Transit s1, aeb39b8  Transit s1, table
==================  ===================  ==================  ===================  =================
Routed              yes                  no, diverging       yes                  yes
``core_clk`` MHz    52.87                \-                  50.04                47.29
``sram_clk`` MHz    92.17                \-                  84.98                100.29
``tx_sclk`` MHz     80.42                \-                  83.58                116.60
Worst ``rx_sclk``   90.77                \-                  89.70                109.69
==================  ===================  ==================  ===================  =================

The port and SRAM clocks gain from their blocks beside their logic.
``core_clk`` is limited in the transit run by one register bus address
register that drives all seven units, because synthesis merged the units'
identical stages.

The floorplan is drawn below for the access image, with the regions in
colour and the block RAM stores as dark bars over their column ranges. It is
generated by ``python3 flow/floorplan_svg.py --variant access <svg>`` and
``python3 flow/svg_png.py <svg> doc/floorplan_access.png 508``.

.. image:: floorplan_access.png
   :alt: Floorplan regions and block RAM stores of the access image

7 Not Checked
=============

No image has been placed and routed with the regions, so their effect on
timing and routing is not known, and the check after routing has only run
on the region test. The floorplan has not been run with the pad slices of
the SRAM controller, which did not exist in these netlists. The spacings
were derived from runs without regions. The hop table is built from the
block sites, and whether the placer put the lookup's registers along each
route, as the cycle count assumes, was not checked in a routed netlist.
