.. ============================================================================
.. pins.rst — pin and bank plan of the router
.. ============================================================================

========================
Router Pin and Bank Plan
========================

1 Design
========

Both router images use one pinout on the LFE5U-85F-7BG554. The LVDS links sit on
the left and right banks at 2.5 V, which are the only banks that drive LVDS. The
two SRAMs sit at 1.8 V on the top edge (SRAM A) and in the lower right corner
(SRAM B). The host SPI, ``irq_n``, ``reset_n`` and the core PLL reference share
bank 2 with uplinks 2 and 3. Bank 8 holds the configuration flash only.

Every LVDS input is terminated on die with 100 Ω across the pair, and the
LVDS outputs are terminated at the far end (section 3.2).

The pins are derived from the Trellis I/O database by ``scripts/gen_pins.py``,
which writes ``constraints/router.lpf`` and the tables of section 4. The script
checks every rule of section 3 on its own result and stops with an error on any
violation. ``make pins-check`` reruns it against the committed files and also
shows that the check rejects ten known bad assignments.

2 Bank Plan
===========

The bank plan is given below. Pin counts include both pins of each LVDS pair.

====  ===================  =====  ==============================================  =========
Bank  Side                 VCCIO  Signals                                         Pins
====  ===================  =====  ==============================================  =========
0, 1  Top                  1.8 V  SRAM A                                          61 of 72
3, 4  Lower right, bottom  1.8 V  SRAM B, feedback on a bank 3 PCLK pin           61 of 62
7     Upper left           2.5 V  Uplink 0, downlink 0, TX PLL reference          17 of 32
6     Lower left           2.5 V  Uplink 1, downlinks 1 to 3                      32 of 48
2     Upper right          2.5 V  Uplinks 2 and 3, host SPI, IRQ_N, RESET_N,      23 of 32
                                  core PLL reference
8     Bottom left          --     Configuration flash                             0 of 13
====  ===================  =====  ==============================================  =========

2.1 SRAM B Placement
--------------------

The requirements place the SRAMs on the top and bottom edges. In the CABGA554
package the bottom edge has 14 user I/O in bank 4 and 13 configuration pins in
bank 8, while one SRAM needs 61 pins, so SRAM B cannot sit on the bottom edge.
It uses bank 3 (48 pins on the lower right side) together with bank 4 (14 pins)
at the lower right corner, which gives 62 pins. The SRAM needs 20 address pins,
36 data pins, four control pins (CLK, CE#, WE#, OE#) and one clock feedback
input, so 20 + 36 + 4 + 1 = 61 of the 62 pins are used. ADV/LD# is tied on the
board because the controller loads an address every cycle. Bank 4 has no clock
input pin, so the feedback input is placed on a bank 3 PCLK pin. The one spare
pin is the LR PLL reference input (W25). This is a recorded conflict between
the customer's pin plan and the package, and the bottom edge placement is not
met.

3 Pin Rules
===========

The generator applies these rules, and its check rejects any assignment that
breaks one of them:

* Every ``router_top`` port has exactly one site, and no pin is used twice,
  counting the N pin of every LVDS pair.
* Each signal group sits in its bank of section 2, and bank 8 is never used.
* The I/O standard matches the bank VCCIO (LVCMOS18 at 1.8 V, LVDS or LVCMOS25
  at 2.5 V).
* LVDS outputs sit on A/B pairs (true LVDS drivers). LVDS inputs sit on A/B or
  C/D pairs.
* Every LVDS input carries ``DIFFRESISTOR=100`` on a site whose I/O tile offers
  it. No output and no single-ended pin is terminated on die.
* Each uplink forwarded clock sits on the PCLK pin given in section 3.1.
* ``refclk_core`` sits on URC_GPLL0T_IN (PLL UR) and ``refclk_tx`` on
  ULC_GPLL0T_IN (PLL UL).
* ``sram_b_fb`` sits on a bank 3 PCLK pin and ``sram_a_fb`` on a PCLK pin of
  bank 0 or 1.

3.1 Edge Clock Indices
----------------------

Each forwarded clock uses the C/D pair of its bank's PCLK pins where one
exists, so the A/B pairs stay free for LVDS outputs. Every PCLK pin of a side
reaches every ECLKSYNC of that side. The pins and the edge clock that nextpnr
gives each receiver are listed below.

======  ====  ========  =====  ================
Uplink  Bank  Function  Site   Edge clock
======  ====  ========  =====  ================
0       7     PCLKT7_0  N6     Bank 7 ECLK0
1       6     PCLKT6_0  H2     Bank 6 ECLK1
2       2     PCLKT2_0  N21    Bank 2 ECLK0
3       2     PCLKT2_1  K23    Bank 2 ECLK1
======  ====  ========  =====  ================

The two CLKDIVF of the left side take their input from ECLK0 and ECLK1
respectively, so uplinks 0 and 1 must sit on different ECLK indices. The
transmit edge clock of bank 7 is therefore passed through the left
ECLKBRIDGECS, which makes nextpnr place it on ECLK1. See the clocking section
of the shell datasheet for the consequence.

3.2 LVDS Termination
--------------------

An LVDS receiver needs 100 Ω across the pair at the end of the line
(TIA/EIA-644). The 16 LVDS inputs (four forwarded clocks, eight uplink data
lanes and four ``dn_credit`` lines) use the on-die differential resistor of
their I/O cell, set by ``DIFFRESISTOR=100`` in the pin file. In the Trellis
database this setting exists only in the I/O tiles of the left and right
sides, for the A and C sites, and the generator checks it per site. Every
LVDS input sits in bank 2, 6 or 7, whose VCCIO is 2.5 V. The data sheet is
taken to require a 2.5 V VCCIO for the differential termination, which is
an assumed reading that the data sheet must confirm.

The board must not add a second 100 Ω resistor across any of these pairs,
because the pair would then be loaded with 50 Ω. The 16 LVDS outputs
(``up_credit``, ``dn_clk``, ``dn_data0``, ``dn_data1``) are not terminated
here. The demodulator and modulator must terminate each of them with
100 Ω at their receivers, on die or on their boards.

4 Pin Tables
============

.. begin generated pin tables

..
   Generated by scripts/gen_pins.py. Edit the generator, never this table.

The bank use below counts both pins of every LVDS pair.

====  =====  =========  ============
Bank  VCCIO  Pins used  Pins in bank
====  =====  =========  ============
0     1.8 V  30         32
1     1.8 V  31         40
2     2.5 V  23         32
3     1.8 V  47         48
4     1.8 V  14         14
6     2.5 V  32         48
7     2.5 V  17         32
====  =====  =========  ============

The pin table lists every top-level port with its site, the complementary pin of an LVDS
pair, its on-die differential termination, and the site's bank, special function and DQS
group from the I/O database.

===================  ====  =====  ====  ========  =====  =====  =============  =======
Port                 Site  N pin  Bank  Standard  Dir    Term   Function       DQS
===================  ====  =====  ====  ========  =====  =====  =============  =======
``refclk_core``      C25          2     LVCMOS25  in            URC_GPLL0T_IN  RDQ17
``refclk_tx``        C2           7     LVCMOS25  in            ULC_GPLL0T_IN  LDQ17
``reset_n``          C26          2     LVCMOS25  in            URC_GPLL0C_IN  RDQ17
``spi_sck``          C23          2     LVCMOS25  in                           RDQ17
``spi_cs_n``         C24          2     LVCMOS25  in                           RDQ17
``spi_mosi``         D23          2     LVCMOS25  in                           RDQ17
``spi_miso``         D24          2     LVCMOS25  out                          RDQ17
``irq_n``            B26          2     LVCMOS25  out                          RDQ17
``up_clk[0]``        N6    N5     7     LVDS      in     100 Ω  PCLKT7_0       LDQ41
``up_data0[0]``      M6    M4     7     LVDS      in     100 Ω  GR_PCLK7_0     LDQ41
``up_data1[0]``      H4    L5     7     LVDS      in     100 Ω                 LDQ41
``up_credit[0]``     K4    L4     7     LVDS      out           PCLKT7_1       LDQ41
``up_clk[1]``        H2    H1     6     LVDS      in     100 Ω  PCLKT6_0       LDQ53
``up_data0[1]``      K3    L3     6     LVDS      in     100 Ω  GR_PCLK6_1     LDQ53
``up_data1[1]``      K1    L1     6     LVDS      in     100 Ω                 LDQ53
``up_credit[1]``     H3    J3     6     LVDS      out           PCLKT6_1       LDQ53
``up_clk[2]``        N21   N22    2     LVDS      in     100 Ω  PCLKT2_0       RDQ41
``up_data0[2]``      M21   M23    2     LVDS      in     100 Ω  GR_PCLK2_0     RDQ41
``up_data1[2]``      H23   L22    2     LVDS      in     100 Ω                 RDQ41
``up_credit[2]``     J21   K21    2     LVDS      out                          RDQ41
``up_clk[3]``        K23   L23    2     LVDS      in     100 Ω  PCLKT2_1       RDQ41
``up_data0[3]``      E23   F24    2     LVDS      in     100 Ω                 RDQ17
``up_data1[3]``      E24   D26    2     LVDS      in     100 Ω                 RDQ17
``up_credit[3]``     F22   F23    2     LVDS      out                          RDQ41
``dn_clk[0]``        D4    D3     7     LVDS      out                          LDQ17
``dn_data0[0]``      F2    F1     7     LVDS      out                          LDQ17
``dn_data1[0]``      D2    E1     7     LVDS      out                          LDQS17
``dn_credit[0]``     B1    B3     7     LVDS      in     100 Ω                 LDQ17
``dn_clk[1]``        P4    P5     6     LVDS      out                          LDQ77
``dn_data0[1]``      R4    T5     6     LVDS      out                          LDQ77
``dn_data1[1]``      W4    V6     6     LVDS      out                          LDQ77
``dn_credit[1]``     P6    N4     6     LVDS      in     100 Ω                 LDQ77
``dn_clk[2]``        T3    U3     6     LVDS      out                          LDQ89
``dn_data0[2]``      P2    P1     6     LVDS      out                          LDQ89
``dn_data1[2]``      V3    W1     6     LVDS      out                          LDQ89
``dn_credit[2]``     R3    P3     6     LVDS      in     100 Ω                 LDQ89
``dn_clk[3]``        K2    J1     6     LVDS      out           GR_PCLK6_0     LDQ53
``dn_data0[3]``      N1    N2     6     LVDS      out                          LDQ53
``dn_data1[3]``      L2    M1     6     LVDS      out                          LDQS53
``dn_credit[3]``     N3    M3     6     LVDS      in     100 Ω                 LDQ53
``sram_a_addr[0]``   B4           0     LVCMOS18  out
``sram_a_addr[1]``   A4           0     LVCMOS18  out
``sram_a_addr[2]``   D5           0     LVCMOS18  out
``sram_a_addr[3]``   C5           0     LVCMOS18  out
``sram_a_addr[4]``   E6           0     LVCMOS18  out
``sram_a_addr[5]``   D6           0     LVCMOS18  out
``sram_a_addr[6]``   C6           0     LVCMOS18  out
``sram_a_addr[7]``   B6           0     LVCMOS18  out
``sram_a_addr[8]``   A5           0     LVCMOS18  out
``sram_a_addr[9]``   A6           0     LVCMOS18  out
``sram_a_addr[10]``  A8           0     LVCMOS18  out
``sram_a_addr[11]``  A9           0     LVCMOS18  out
``sram_a_addr[12]``  B8           0     LVCMOS18  out
``sram_a_addr[13]``  C8           0     LVCMOS18  out
``sram_a_addr[14]``  E8           0     LVCMOS18  out
``sram_a_addr[15]``  D8           0     LVCMOS18  out
``sram_a_addr[16]``  D9           0     LVCMOS18  out
``sram_a_addr[17]``  C9           0     LVCMOS18  out
``sram_a_addr[18]``  E10          0     LVCMOS18  out
``sram_a_addr[19]``  D10          0     LVCMOS18  out
``sram_a_ce_n``      C10          0     LVCMOS18  out
``sram_a_we_n``      B10          0     LVCMOS18  out
``sram_a_oe_n``      A10          0     LVCMOS18  out
``sram_a_clk``       A11          0     LVCMOS18  out
``sram_a_dq[0]``     C11          0     LVCMOS18  inout         GR_PCLK0_1
``sram_a_dq[1]``     B11          0     LVCMOS18  inout         GR_PCLK0_0
``sram_a_dq[2]``     E11          0     LVCMOS18  inout         PCLKT0_1
``sram_a_dq[3]``     D11          0     LVCMOS18  inout         PCLKC0_1
``sram_a_dq[4]``     A12          0     LVCMOS18  inout         PCLKT0_0
``sram_a_dq[5]``     A13          0     LVCMOS18  inout         PCLKC0_0
``sram_a_dq[6]``     E13          1     LVCMOS18  inout         PCLKT1_1
``sram_a_dq[7]``     E14          1     LVCMOS18  inout         PCLKC1_1
``sram_a_dq[8]``     D14          1     LVCMOS18  inout         PCLKC1_0
``sram_a_dq[9]``     C13          1     LVCMOS18  inout         GR_PCLK1_0
``sram_a_dq[10]``    C14          1     LVCMOS18  inout         GR_PCLK1_1
``sram_a_dq[11]``    B13          1     LVCMOS18  inout
``sram_a_dq[12]``    B14          1     LVCMOS18  inout
``sram_a_dq[13]``    A14          1     LVCMOS18  inout
``sram_a_dq[14]``    A15          1     LVCMOS18  inout
``sram_a_dq[15]``    D16          1     LVCMOS18  inout
``sram_a_dq[16]``    E16          1     LVCMOS18  inout
``sram_a_dq[17]``    B16          1     LVCMOS18  inout
``sram_a_dq[18]``    C16          1     LVCMOS18  inout
``sram_a_dq[19]``    A16          1     LVCMOS18  inout
``sram_a_dq[20]``    A17          1     LVCMOS18  inout
``sram_a_dq[21]``    B17          1     LVCMOS18  inout
``sram_a_dq[22]``    C17          1     LVCMOS18  inout
``sram_a_dq[23]``    D17          1     LVCMOS18  inout
``sram_a_dq[24]``    E17          1     LVCMOS18  inout
``sram_a_dq[25]``    C18          1     LVCMOS18  inout
``sram_a_dq[26]``    D18          1     LVCMOS18  inout
``sram_a_dq[27]``    E19          1     LVCMOS18  inout
``sram_a_dq[28]``    D19          1     LVCMOS18  inout
``sram_a_dq[29]``    C19          1     LVCMOS18  inout
``sram_a_dq[30]``    B19          1     LVCMOS18  inout
``sram_a_dq[31]``    A18          1     LVCMOS18  inout
``sram_a_dq[32]``    A19          1     LVCMOS18  inout
``sram_a_dq[33]``    A21          1     LVCMOS18  inout
``sram_a_dq[34]``    A22          1     LVCMOS18  inout
``sram_a_dq[35]``    B21          1     LVCMOS18  inout
``sram_a_fb``        D13          1     LVCMOS18  in            PCLKT1_0
``sram_b_addr[0]``   J24          3     LVCMOS18  out           PCLKC3_1       RDQ53
``sram_b_addr[1]``   H25          3     LVCMOS18  out           PCLKT3_0       RDQ53
``sram_b_addr[2]``   H26          3     LVCMOS18  out           PCLKC3_0       RDQ53
``sram_b_addr[3]``   K25          3     LVCMOS18  out           GR_PCLK3_0     RDQ53
``sram_b_addr[4]``   J26          3     LVCMOS18  out                          RDQ53
``sram_b_addr[5]``   K24          3     LVCMOS18  out           GR_PCLK3_1     RDQ53
``sram_b_addr[6]``   L24          3     LVCMOS18  out                          RDQ53
``sram_b_addr[7]``   L25          3     LVCMOS18  out                          RDQS53
``sram_b_addr[8]``   M26          3     LVCMOS18  out                          RDQSN53
``sram_b_addr[9]``   K26          3     LVCMOS18  out                          RDQ53
``sram_b_addr[10]``  L26          3     LVCMOS18  out                          RDQ53
``sram_b_addr[11]``  N26          3     LVCMOS18  out                          RDQ53
``sram_b_addr[12]``  N25          3     LVCMOS18  out           VREF1_3        RDQ53
``sram_b_addr[13]``  N24          3     LVCMOS18  out                          RDQ53
``sram_b_addr[14]``  M24          3     LVCMOS18  out                          RDQ53
``sram_b_addr[15]``  P23          3     LVCMOS18  out                          RDQ77
``sram_b_addr[16]``  P22          3     LVCMOS18  out                          RDQ77
``sram_b_addr[17]``  P21          3     LVCMOS18  out                          RDQ77
``sram_b_addr[18]``  N23          3     LVCMOS18  out                          RDQ77
``sram_b_addr[19]``  R23          3     LVCMOS18  out                          RDQ77
``sram_b_ce_n``      T22          3     LVCMOS18  out                          RDQ77
``sram_b_we_n``      R21          3     LVCMOS18  out                          RDQ77
``sram_b_oe_n``      T23          3     LVCMOS18  out                          RDQ77
``sram_b_clk``       V23          3     LVCMOS18  out                          RDQS77
``sram_b_dq[0]``     U22          3     LVCMOS18  inout                        RDQSN77
``sram_b_dq[1]``     U21          3     LVCMOS18  inout                        RDQ77
``sram_b_dq[2]``     U23          3     LVCMOS18  inout                        RDQ77
``sram_b_dq[3]``     W23          3     LVCMOS18  inout                        RDQ77
``sram_b_dq[4]``     V21          3     LVCMOS18  inout                        RDQ77
``sram_b_dq[5]``     W22          3     LVCMOS18  inout                        RDQ77
``sram_b_dq[6]``     W21          3     LVCMOS18  inout                        RDQ77
``sram_b_dq[7]``     T24          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[8]``     U24          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[9]``     R24          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[10]``    P24          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[11]``    P25          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[12]``    P26          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[13]``    T25          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[14]``    R26          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[15]``    V26          3     LVCMOS18  inout                        RDQS89
``sram_b_dq[16]``    U25          3     LVCMOS18  inout                        RDQSN89
``sram_b_dq[17]``    U26          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[18]``    T26          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[19]``    V24          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[20]``    W26          3     LVCMOS18  inout                        RDQ89
``sram_b_dq[21]``    W24          3     LVCMOS18  inout         LRC_GPLL0C_IN  RDQ89
``sram_b_dq[22]``    AB26         4     LVCMOS18  inout
``sram_b_dq[23]``    AA26         4     LVCMOS18  inout
``sram_b_dq[24]``    AD26         4     LVCMOS18  inout
``sram_b_dq[25]``    AC26         4     LVCMOS18  inout
``sram_b_dq[26]``    AF25         4     LVCMOS18  inout
``sram_b_dq[27]``    AE26         4     LVCMOS18  inout
``sram_b_dq[28]``    AE25         4     LVCMOS18  inout
``sram_b_dq[29]``    AD25         4     LVCMOS18  inout
``sram_b_dq[30]``    AB25         4     LVCMOS18  inout
``sram_b_dq[31]``    AA25         4     LVCMOS18  inout
``sram_b_dq[32]``    AB24         4     LVCMOS18  inout
``sram_b_dq[33]``    AA24         4     LVCMOS18  inout
``sram_b_dq[34]``    AA22         4     LVCMOS18  inout
``sram_b_dq[35]``    AA23         4     LVCMOS18  inout
``sram_b_fb``        H24          3     LVCMOS18  in            PCLKT3_1       RDQ53
===================  ====  =====  ====  ========  =====  =====  =============  =======

.. end generated pin tables

5 Interface Timing Budgets
==========================

Every external interface has a timing budget. The SRAM interface budget is
given in section 5 of the SRAM controller datasheet. The link, credit, host
and reset budgets follow here. Every figure marked *assumed* must be replaced
by the device data sheet value or by a board measurement when it is known.
Routed figures come from the hold and clock-crossing run record of commit
aeb39b8 (access seed 14, transit seed 1). nextpnr gives the I/O cells fixed
figures and no pad buffer delay, so no routed figure covers a pad itself.

5.1 Uplink Receive
------------------

Each lane runs at 560 Mb/s, so one unit interval (UI) is 1,786 ps. The
uplink is a centre-aligned interface. The demodulator drives its clock lane
a quarter period (893 ps, 90°) after its data lanes, so each edge of the
280 MHz forwarded clock reaches the router in the middle of a bit. The router
passes each data lane through a ``DELAYG`` in ``ECLK_CENTERED`` mode and
captures it in an ``IDDRX2F`` on the edge clock of the forwarded clock. The
centred-mode delay matches the data path to the insertion delay of the
``ECLKSYNCB`` edge clock, so the centring at the pins holds at the capture
registers. Lane training then chooses, for each lane, the bit phase at which
symbols start (section 2.1 of the link ports datasheet). It does not move
the sampling point, so the eye budget below holds unchanged after training.

The vendor's aligned interface, which shifts an edge-aligned clock by 90°
with a ``DLLDELD`` under the code of a ``DDRDLLA``, is not used, because
nextpnr-ecp5 rejects the ``DLLDELD`` cell. The demodulator can make the shift
with a second output of its transmit PLL, which drives the clock lane on an
edge clock of its own. With a 560 MHz VCO, 893 ps is exactly four fine phase
steps of an eighth of the VCO period.

The losses of the data eye at the ``IDDRX2F`` are charged to one UI in the
following table.

===============================================  ========  ========
Item                                             Loss, ps  Status
===============================================  ========  ========
Transmitter clock to data skew, ODDRX2F, ±150    300       assumed
Transmitter quarter-period shift, PLL, ±50       100       assumed
Transmitter clock duty-cycle distortion          100       assumed
Board and connector skew, lane to clock, ±75     150       assumed
Jitter not common to clock and data              150       assumed
Receive window, IDDRX2F, DELAYG centred, ±320    640       assumed
Total                                            1,440
Margin of one UI (1,786 ps)                      346
===============================================  ========  ========

The receive window is the setup and hold time (0.32 ns each) that the
vendor's technical note *ECP5 and ECP5-5G High-Speed I/O Interface* gives
for the centred ``GDDRX2`` receive interface at its maximum rate of 400 MHz,
in its section on timing constraints for receive interfaces. It is taken to include the
drift of the fixed delay over temperature and voltage, because it is given
for that delay mode, and it is not confirmed for grade 7 at 280 MHz. In the
packed design the centred mode sets 11 delay taps on each data lane, about
275 ps at an assumed 25 ps per tap. The margin is 19 % of a UI.

If a board measurement leaves less than 100 ps, the receiver must move to a
trained ``DELAYF`` delay, which the lane alignment can drive from its
code-error count. The two delay modes are compared in the following table.

=======================  ===================  ==========================  ========
Figure                   DELAYG, centred      DELAYF, trained             Status
=======================  ===================  ==========================  ========
Step                     none                 25 ps                       assumed
Range                    11 taps, fixed       128 steps, 3.2 ns           assumed
Centring error           inside the window    ±12.5 ps, half a step       assumed
Follows temperature      no                   yes, by retraining          design
=======================  ===================  ==========================  ========

A range of 3.2 ns covers more than one UI, so a trained delay always reaches
the centre of the eye.

The two lanes of a port are aligned to each other in whole symbols. Each lane
finds its own bit phase, and the pairing logic absorbs the remaining skew in
an eight-symbol FIFO per lane. The lane skew budget is given in the
following table.

=============================================  =================  ========
Item                                           Skew               Status
=============================================  =================  ========
Transmitter, both lanes from one gearbox       0 symbols          design
Board and connector, lane to lane, ±75 ps      under 0.1 UI       assumed
Bit phase of each lane                         any of 9 bits      design
Skew absorbed by the pairing FIFO              6 symbols, 96 ns   design
=============================================  =================  ========

The skew between a lane and the forwarded clock is part of the eye budget
above, not of this table.

5.2 Downlink Transmit
---------------------

Each downlink port drives its clock pair and two data pairs from three
``ODDRX2F`` cells. ECLK is the 280 MHz CLKOP of the transmit PLL through an
``ECLKSYNCB`` (through the ECLK bridge as well for bank 7), and SCLK is its
140 MHz CLKOS on a primary clock net. The clock lane sends 1010, so the
forwarded clock is edge aligned with the data. It is not shifted as on the
uplinks, because banks 6 and 7 have no free edge clock for a shifted clock
lane.

Inside each cell the four bits that SCLK presents are loaded into the ECLK
shift register on the ECLK edge that coincides with the SCLK edge. nextpnr
does not time this transfer, so it has its own budget in the following table.

=================================================  =========  ========
Item                                               Figure ps  Status
=================================================  =========  ========
Transfer window, one ECLK period                   3,571      assumed
ECLK to SCLK alignment at the cell, ±300           600        assumed
Transfer setup and hold inside the cell            500        assumed
Margin                                             2,471
=================================================  =========  ========

The alignment figure covers the phase error between CLKOP and CLKOS and the
difference between the edge clock and primary clock insertion delays,
including the bridge of bank 7. Both PLL outputs leave one VCO with zero
phase (section 2.2 of the shell datasheet).

At the modulator the three pairs of one port must arrive within the
receiver's window. The three cells of a port sit in one bank on one edge
clock, so the bridge delay of bank 7 is common to the clock and data lanes
and cancels.

The modulator receives edge-aligned data and must centre it with a clock
shift that follows voltage and temperature. The vendor's aligned receive
interface does this: a ``DLLDELD`` delays the forwarded clock by the 90° code
of a ``DDRDLLA`` that runs at 280 MHz, and the data lanes take ``DELAYG``
in ``ECLK_ALIGNED`` mode. A fixed delay preset alone does not centre the
data, because its few taps are far from the 893 ps of a quarter period. The
DLL must take a clock that runs while the link is down, such as a PLL output
of the modulator's own reference, and its code may be updated only while the
port is held. The pair skew budget is given in the following table.

===============================================  ========  ========
Item                                             Loss, ps  Status
===============================================  ========  ========
Output skew, clock pair to data pair, ±150       300       assumed
Clock duty-cycle distortion at the output        100       assumed
Board and connector skew, lane to clock, ±75     150       assumed
Jitter not common to clock and data              150       assumed
DLL quarter-period shift, modulator, ±50         100       assumed
Receive window of the modulator, aligned, ±344   688       assumed
Total                                            1,488
Margin of one UI (1,786 ps)                      298
===============================================  ========  ========

The aligned receive window is the ``GDDRX2`` figure of the same technical
note, in its section on receive aligned interfaces, at 400 MHz.

5.3 Credit Lines
----------------

A credit line carries Manchester code at 17.5 Mb/s, so a bit lasts 57.1 ns.
The router sends the credit of each uplink port from ``rx_sclk`` and receives
the credit of each downlink port in ``tx_sclk``. The budget assumes that the
far ends use the same coder and decoder. The receiver takes eight samples per bit at its own
140 MHz (7.14 ns per sample). The decoder expects a mid-bit edge eight
samples after the previous one and a boundary edge after four, and it treats
any edge closer than six samples as a boundary. An interval may therefore be
measured up to two samples short or 1.9 samples long before a bit is lost.

The uplink credit is sent on ``rx_sclk``, which is divided from the
demodulator's own forwarded clock, so the demodulator samples it with no
frequency offset. The downlink credit comes from the modulator's clock, which
is independent of ``tx_sclk``. The error sources are listed in samples in the
following table.

=============================================  ==============  ================  ========
Item                                           Uplink credit   Downlink credit   Status
=============================================  ==============  ================  ========
Sampling of both edges, one sample each way    1.00            1.00              design
Frequency offset of the two clocks             0               0.08 (±1 %)       design
Line duty-cycle distortion, 2 ns               0.28            0.28              assumed
Total                                          1.28            1.36
Margin against 1.9 samples                     0.62            0.54
=============================================  ==============  ================  ========

The margin is at least 3.9 ns. A fixed delay shifts every edge of a line
alike and costs nothing. The routed delays are 0.57 to 2.06 ns from a
downlink credit pad to its first synchronizer register, and 1.32 to 3.49 ns
from the uplink credit register to its pad. The credit lines need no timing
constraint beyond the two-flop synchronizer at the receiver.

5.4 Host SPI
------------

The SPI frame and its timing at the protocol level are given in section 4
of the shell datasheet. SCK, ``spi_cs_n`` and ``spi_mosi`` enter a two-flop
synchronizer in ``core_clk``, and ``spi_miso`` leaves through one LUT from a
``core_clk`` register. The routed delays of these paths are given in the
following table, in ns.

==============  =========================  ===========  ===========
Signal          Path                       Access       Transit
==============  =========================  ===========  ===========
``spi_sck``     Pad to synchronizer        1.43-1.68    2.72-3.23
``spi_cs_n``    Pad to synchronizer        1.75-2.08    2.32-2.76
``spi_mosi``    Pad to synchronizer        1.65-1.94    2.61-3.11
``spi_miso``    Register to pad            4.15-7.28    4.00-8.99
``irq_n``       Register to pad            4.04-4.91    3.24-3.89
==============  =========================  ===========  ===========

MOSI is sampled in the cycle that first sees a rising SCK edge, so the host
must hold it stable for 20 ns on either side of that edge, widened by the skew
between the SCK and MOSI paths. The input budget at 12.5 MHz, where the host
changes MOSI on the falling edge 40 ns from the rising edge on either side,
is given in the following table.

=================================================  ==========  ========
Item                                               Figure ns   Status
=================================================  ==========  ========
Synchronizer sampling uncertainty                  20.0        design
Routed skew, SCK to MOSI, worst image              0.62        routed
Input buffer skew                                  0.50        assumed
Board skew, SCK to MOSI                            1.00        assumed
Required stable time on either side of the edge    22.1
Margin against 40 ns                               17.9
=================================================  ==========  ========

MISO changes after the cycle that sees the falling SCK edge. The host samples
it on the next rising edge, 40 ns later at 12.5 MHz. The output budget is
given in the following table.

=================================================  ==========  ========
Item                                               Figure ns   Status
=================================================  ==========  ========
Falling SCK edge seen in ``core_clk``, latest      20.0        design
Register to pad, worst image                       8.99        routed
Output buffer, LVCMOS25                            2.50        assumed
Board delay, SCK in and MISO out                   2.00        assumed
Host input setup                                   5.00        assumed
Total                                              38.5
Margin against 40 ns                               1.5
=================================================  ==========  ========

The margin is small at the full 12.5 MHz. The routed register-to-pad delay of
the transit image alone exceeds the 8 ns that the shell datasheet assumes for
pad and routing together. A slower SCK or a register placed next to the MISO
pad restores the margin.

5.5 Reset
---------

``reset_n`` is an LVCMOS25 input in bank 2. It asserts ``clear`` at once
through the asynchronous resets of the three flip-flops of its
``sync_reset`` in ``core_clk``, and ``clear`` is released on the third
``core_clk`` edge after ``reset_n`` rises and PLL UR is locked. Every other
domain reset follows ``clear`` through its own synchronizer (section 3 of
the shell datasheet), so ``reset_n`` has no setup or hold requirement to any
clock. The requirements at the pin are given in the following table.

=================================================  ===================  ========
Item                                               Figure               Status
=================================================  ===================  ========
Routed delay, pad to the three flip-flops          1.60-3.41 ns         routed
Spread between the three flip-flops                1.44 ns              routed
Minimum reset pulse width of a flip-flop           1 ns                 assumed
Low time required of ``reset_n``                   100 ns               design
Release to ``clear`` released                      3 cycles, 30 ns      design
Glitch-free input, no low pulse over 1 ns          board supervisor     assumed
=================================================  ===================  ========

The required low time is ten ``core_clk`` periods, far above the 2.44 ns
that the spread and the pulse width need, so that every flip-flop of the
synchronizer is set by one assertion. Any low pulse longer than the pulse
width resets the router, so the board must drive ``reset_n`` from a
supervisor without glitches.
