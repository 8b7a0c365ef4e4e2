Pin and bank plan
=================

The LFE5U-85F in the CABGA554 package has 259 balls. Of these, 246 belong to the user banks 0 to 7 and 13 to the
configuration bank 8, which we leave alone. The design uses 209 balls (171 ports, of which 38 are LVDS pairs that
take a second ball). The board fixes the layout. Trunk transmit sits on the left, trunk receive on the right, the
HyperRAM alone in the 1.8 V bottom bank and the 3.3 V parts in bank 1 at the top. The RGMII ports are spread by
side, three left, three right and two at the top.

``constraints/fap_top.lpf`` is the only place where pins are assigned. The pin table at the end of this note is
generated from it, and ``make pins-check`` checks both against the Trellis pin database of the device.

Banks
-----

Every bank has one VCCIO, which follows from the I/O standards placed in it (LVCMOS33 3.3 V, LVCMOS25 and LVDS
2.5 V, LVCMOS18 1.8 V).

====  =====  ==========================================================  =========
Bank  VCCIO  Use                                                         Pins used
====  =====  ==========================================================  =========
0     2.5 V  RGMII ports 6 and 7                                         24 of 32
1     3.3 V  USB FIFO, reset button, LEDs                                20 of 40
2     2.5 V  RGMII ports 3 and 4, two pins of port 5, PHY management     29 of 32
3     2.5 V  trunk receive (19 pairs), RGMII port 5                      48 of 48
4     1.8 V  HyperRAM                                                    13 of 14
6     2.5 V  trunk transmit (11 pairs), RGMII ports 0 and 1, oscillator  47 of 48
7     2.5 V  trunk transmit (8 pairs), RGMII port 2                      28 of 32
8     3.3 V  configuration, no user pins                                 0 of 13
====  =====  ==========================================================  =========

The requirements estimate about 206 pins in use. The plan uses 209, counted as follows.

==================================  =====  ====
Interface                           Ports  Pins
==================================  =====  ====
RGMII, 8 ports of 12 pins           96     96
PHY management (MDC, MDIO, reset)   3      3
Trunk transmit, 19 LVDS pairs       19     38
Trunk receive, 19 LVDS pairs        19     38
HyperRAM                            13     13
USB FIFO                            15     15
Oscillator and reset button         2      2
LEDs                                4      4
Total                               171    209
==================================  =====  ====

Clock pins
----------

The device has twelve PCLKT pins, and they close with one spare. Ten external clocks need one each, and the trunk
transmit takes K4 (PCLKT7_1) because K4/L4 is one of the left A/B pairs that carry true LVDS. The transmit uses 19 of
the 20 left A/B pairs, so the pair left free decides the third left receive clock. We leave H3/J3 free, which gives
PCLKT6_1 to RGMII port 1. H2 and N6 are C sites, which the transmit does not need.

==============  =================  ===  =============  =================================================================
Clock           Port               Pin  Function       Reason
==============  =================  ===  =============  =================================================================
oscillator      ``clk_osc``        W2   LLC_GPLL0T_IN  dedicated input of the lower-left PLL, next to the transmit banks
RGMII 0         ``rgmii_rxc[0]``   H2   PCLKT6_0       left, C site beside the transmit pairs
RGMII 1         ``rgmii_rxc[1]``   H3   PCLKT6_1       left, the A/B pair that the transmit leaves free
RGMII 2         ``rgmii_rxc[2]``   N6   PCLKT7_0       left, C site in bank 7
RGMII 3         ``rgmii_rxc[3]``   N21  PCLKT2_0       right, bank 2
RGMII 4         ``rgmii_rxc[4]``   K23  PCLKT2_1       right, bank 2
RGMII 5         ``rgmii_rxc[5]``   H25  PCLKT3_0       right, the PCLKT3 pin that the forwarded clock leaves
RGMII 6         ``rgmii_rxc[6]``   A12  PCLKT0_0       top, bank 0
RGMII 7         ``rgmii_rxc[7]``   E11  PCLKT0_1       top, bank 0
trunk receive   ``lvds_rx_p[18]``  H24  PCLKT3_1       true side of pair H24/J24, drives the bank 3 edge clock
USB FIFO        ``usb_clk``        D13  PCLKT1_0       bank 1, 60 MHz from the FIFO device
trunk transmit  ``lvds_tx_p[7]``   K4   PCLKT7_1       A site of a transmit pair, used as data
spare           none               E13  PCLKT1_1       the one PCLKT pin left over
==============  =================  ===  =============  =================================================================

The GR_PCLK pins are not dedicated clock inputs and reach the clock network through general routing, so a clock on
one of them is rejected by the check even though nextpnr-ecp5 places it.

The LPF gives a FREQUENCY constraint to each of these ports (25 MHz, 125 MHz for every RGMII receive clock, 300 MHz
for the trunk's forwarded clock and 60 MHz for the USB clock). The internal clocks are derived from the PLLs.

Trunk
-----

True LVDS outputs exist only on A/B pairs of the left and right banks, with the true side on the A pin, and ODDR71B
and IDDR71B exist only at A or C sites. Transmit uses every A/B pair of banks 7 and 6 except H3/J3. Data lanes 0 to 8
run from C2 to K2 and lanes 9 to 17 from N1 to V3, and the forwarded clock (lane 18) sits between them at L2. Both
banks take their edge clock from one PLL output.

Receive fits in bank 3. The bank has twelve groups of four pins, which gives 24 pairs whose true side is an A or C
site, and the trunk needs 19. The forwarded clock takes H24/J24, whose true side is PCLKT3_1, and the 18 data lanes
take both pairs of each of the nine groups from N26 to W25. Every receive lane therefore sits at an A or C site, where
IDDR71B is available. The LPF names only the true side of each pair, and the complement is implied.

Each receive pair has ``DIFFRESISTOR=100``. nextpnr-ecp5 passes the attribute to the configuration of the input, and
the Trellis database carries the resistor only in the left and right PIC tiles, so the check allows it in banks 2,
3, 6 and 7 only.

RGMII ports
-----------

All RGMII pins are LVCMOS25, and the transmit outputs are set to fast slew. Each port keeps its receive pins next to
its receive clock and its transmit pins further along the same bank. The board must strap every PHY with its
receive clock delay off and its transmit clock delay on, because the device takes the receive clock through the
primary network and a DELAYF on each data input (*Fronthaul aggregation port: I/O timing budgets*, RGMII receive).

====  =====  ========  ========================================================
Port  Side   Banks     Note
====  =====  ========  ========================================================
0     left   6         receive H2 to L1, transmit R6 to W6
1     left   6         receive H3 to N4, transmit R3 to T1
2     left   7         bank 7 C/D pins from N6 to D1
3     right  2         receive N21 to H21, transmit F25 to E26
4     right  2         receive K23 to F22, transmit E24 to B24
5     right  3 and 2   ``rgmii_txd[23:22]`` on L23 and N22 of bank 2
6     top    0         receive A12 to B10, transmit D9 to C8
7     top    0         receive E11 to D10, transmit A8 to B6
====  =====  ========  ========================================================

Bank 3 runs out after the trunk receive. Port 5 has its clock on H25 and ten of its pins in bank 3, so the last
two transmit data pins move to bank 2, the neighbour on the same side at the same VCCIO. MDC, MDIO (with a pull-up)
and the shared PHY reset sit at the top of bank 2.

HyperRAM, USB FIFO and LEDs
---------------------------

Bank 4 holds the HyperRAM and nothing else, at LVCMOS18 with fast slew on every pin but the reset. The clock pair
``hram_ck``/``hram_ck_n`` takes the A/B pair AB24/AA24. Note that bank 4 has no PCLK pin, so RWDS cannot enter the
clock network on a dedicated input and read data must be captured on an internal clock.

Bank 1 is the only 3.3 V bank. It holds the USB FIFO (``usb_clk`` on D13, data and control next to it), the reset
button (with a pull-up) and the four LEDs.

Floorplan
---------

The device has four rows of 52 block RAM sites, at Y22, Y46, Y70 and Y82, and the design uses 181 of the 208.
Every 288-bit buffer is eight or more block RAMs side by side, and the wires into and out of a row all have to pass
the few tiles next to it. When the placer chose the sites itself it filled the two upper rows and the router could
not get the buffers' data through them (run 06). ``flow/floorplan.py`` therefore binds every block RAM to a site
before placement, and the placer arranges the logic around them. Each unit's memories are spread evenly over a
stretch of one row.

=====  =====  ===========================================================================
Row    Sites  Units, left to right
=====  =====  ===========================================================================
Y22    36     client ports 2, 7, 6 and 3
Y46    36+5   client ports 0, 1, 4 and 5, and the last 5 block RAMs of the queue manager's head fetch copy
              on the first five free sites, in the stretches of client ports 0 and 1
Y70    36+16  queue manager (sites 0 to 35), downlink buffer (36 to 51)
Y82    28+10  queue manager head fetch copy (the free sites from 0 to 38), uplink hold line and calendar queue
       +1+7   (10 to 22), queue manager enqueue cycle table (23), destination CAM and page links (39 to 45),
       +6     trace (46 to 51)
=====  =====  ===========================================================================

The hold line sits in the middle of the bottom row, so the read mux and the scheduler end up between the ingress
buffers above and the queue manager below, with the trunk transmit bridge on the left edge. The downlink buffer is
on the right, next to the trunk receive pairs. The script stops with an error when a unit's block RAMs do not fit
their stretch or when a block RAM has no site, so a renamed memory cannot slip through. The queue manager's
enqueue cycle table of split backhaul no longer fits row Y70 beside the other 36, so it sits on row Y82 next to the
uplink, whose scheduler reads the due flags that the table feeds (run 48). The head fetch copy of the queue
manager's buffer and read-out links (33 block RAMs) fits no stretch of its own, so it takes the free sites of row
Y82, just below the queue manager, and the rest from row Y46. The destination CAM and page links were packed to the
right of their stretch to leave the fetch copy one run of free sites. The copy takes its writes a cycle after the
buffer, so that its distance adds nothing to the allocation path (run 54).

The bridges are otherwise left to the placer. Region constraints that kept them next to their banks needed the heap
placer, which could not legalise the design with them. The script does bind the three transmit reset flops of each
RGMII bridge to the logic tile nearest its TXD0 pin: they load only each other and the bridge's reset pins, all
eight take one reset request from the clock unit, and left to the placer the first two stayed next to that request
in the middle of the device, so that the hop to the third crossed it in one 125 MHz cycle (run 09).

Routing
-------

``make pnr`` routes with router1, nextpnr's rip-up router, after timing-driven placement with the static placer.
Router2 brought the overuse down to a few hundred wires within 50 to 90 iterations and then let it grow again on
every netlist since the register bus was staged, whatever its weights, seeds or floorplan (runs 09 and 11). The
wires that kept it up lay around the trunk receive unit's client transmitters and the buffers of client ports 4 and
5 on the right of the device. Router1 routes the same placements in 16 to 27 minutes (runs 11 and 12).

Pin check
---------

``scripts/check_pins.py`` reads an LPF and the Trellis pin database of the device and reports every violation of the
rules below, one per line, followed by ``pin check: N ports, M violations``. It exits non-zero on any violation, an
unreadable LPF or database, or a line it cannot parse. The expected port list, the bank plan and the clock pins are
built into the script.

.. code-block:: sh

   python3 scripts/check_pins.py constraints/fap_top.lpf
   python3 scripts/check_pins.py --iodb PATH/iodb.json constraints/fap_top.lpf
   make pins-check

==========================================================================  =========================
Rule                                                                        Bad case
==========================================================================  =========================
every line is a LOCATE, IOBUF or FREQUENCY statement or a comment           ``unparsed_line``
every LOCATE site is a CABGA554 ball                                        ``no_such_site``
no ball is used twice                                                       ``site_twice``
every port of fap_top is located and has its planned I/O standard           ``missing_port``
one VCCIO per bank, and the bank's planned VCCIO                            ``two_vccio``
bank 4 holds only ``hram_*`` ports, which sit nowhere else                  ``bank4_foreign``
LVDS outputs only at A sites of banks 2, 3, 6 and 7                         ``lvds_output_b_site``
the complement ball of every LVDS pair stays free                           ``complement_used``
trunk ports (7:1 gearing) only at A or C sites                              ``receive_d_site``
clock inputs on the planned PCLKT or PLL input pins                         ``clock_not_pclk``
every external clock has one FREQUENCY line with the planned value          ``missing_frequency``
==========================================================================  =========================

The script also keeps RGMII ports on their side, trunk transmit in banks 6 and 7 and receive in bank 3, requires
``DIFFRESISTOR=100`` on every LVDS input, and refuses IOBUF attributes that the plan does not use. ``make pins-check``
runs the check on the committed LPF, confirms that the generated part of this note matches it, and runs the check on
every file in ``tests/cases/pins_bad/``. Each of those files differs from the committed LPF in one fault and names
the violation it must produce on its ``# expect:`` line. The target fails if a bad case passes or does not
report its expected violation.

nextpnr-ecp5 finds some of these faults by itself, but not all. It places a clock on a GR_PCLK pin, lets another
port use the complement ball of an LVDS input, ignores a missing FREQUENCY line and reports a VCCIO conflict only
when it writes the configuration. It also ignores a LOCATE or IOBUF line whose port name does not exist, and BLOCK
lines have no effect in it, so the LPF has none.

After a pin change, the generated part below is rewritten with:

.. code-block:: sh

   python3 scripts/pin_table.py --update constraints/fap_top.lpf doc/pin_plan.rst

Pin table
---------

Differential ports show the true and complement balls. Direction is seen from the FPGA.

.. generated by scripts/pin_table.py from constraints/fap_top.lpf, do not edit by hand

===============  =====  =======  ====  ===  =============  ========
Port             Dir    Site     Bank  PIO  Function       Standard
===============  =====  =======  ====  ===  =============  ========
clk_osc          in     W2       6     C    LLC_GPLL0T_IN  LVCMOS25
rgmii_rxc[0]     in     H2       6     C    PCLKT6_0       LVCMOS25
rgmii_rx_ctl[0]  in     H1       6     D    PCLKC6_0       LVCMOS25
rgmii_rxd[0]     in     K3       6     C    GR_PCLK6_1     LVCMOS25
rgmii_rxd[1]     in     L3       6     D    -              LVCMOS25
rgmii_rxd[2]     in     K1       6     C    -              LVCMOS25
rgmii_rxd[3]     in     L1       6     D    -              LVCMOS25
rgmii_txc[0]     out    R6       6     C    -              LVCMOS25
rgmii_tx_ctl[0]  out    T4       6     D    -              LVCMOS25
rgmii_txd[0]     out    U6       6     C    -              LVCMOS25
rgmii_txd[1]     out    U4       6     D    -              LVCMOS25
rgmii_txd[2]     out    W5       6     C    -              LVCMOS25
rgmii_txd[3]     out    W6       6     D    -              LVCMOS25
rgmii_rxc[1]     in     H3       6     A    PCLKT6_1       LVCMOS25
rgmii_rx_ctl[1]  in     J3       6     B    PCLKC6_1       LVCMOS25
rgmii_rxd[4]     in     N3       6     C    -              LVCMOS25
rgmii_rxd[5]     in     M3       6     D    -              LVCMOS25
rgmii_rxd[6]     in     P6       6     C    -              LVCMOS25
rgmii_rxd[7]     in     N4       6     D    -              LVCMOS25
rgmii_txc[1]     out    R3       6     C    -              LVCMOS25
rgmii_tx_ctl[1]  out    P3       6     D    -              LVCMOS25
rgmii_txd[4]     out    T2       6     C    -              LVCMOS25
rgmii_txd[5]     out    R1       6     D    -              LVCMOS25
rgmii_txd[6]     out    U1       6     C    -              LVCMOS25
rgmii_txd[7]     out    T1       6     D    -              LVCMOS25
rgmii_rxc[2]     in     N6       7     C    PCLKT7_0       LVCMOS25
rgmii_rx_ctl[2]  in     N5       7     D    PCLKC7_0       LVCMOS25
rgmii_rxd[8]     in     M6       7     C    GR_PCLK7_0     LVCMOS25
rgmii_rxd[9]     in     M4       7     D    -              LVCMOS25
rgmii_rxd[10]    in     H4       7     C    -              LVCMOS25
rgmii_rxd[11]    in     L5       7     D    -              LVCMOS25
rgmii_txc[2]     out    H5       7     C    VREF1_7        LVCMOS25
rgmii_tx_ctl[2]  out    H6       7     D    -              LVCMOS25
rgmii_txd[8]     out    E4       7     C    -              LVCMOS25
rgmii_txd[9]     out    F3       7     D    -              LVCMOS25
rgmii_txd[10]    out    E3       7     C    -              LVCMOS25
rgmii_txd[11]    out    D1       7     D    -              LVCMOS25
rgmii_rxc[3]     in     N21      2     C    PCLKT2_0       LVCMOS25
rgmii_rx_ctl[3]  in     M21      2     C    GR_PCLK2_0     LVCMOS25
rgmii_rxd[12]    in     M23      2     D    -              LVCMOS25
rgmii_rxd[13]    in     L22      2     D    -              LVCMOS25
rgmii_rxd[14]    in     H23      2     C    -              LVCMOS25
rgmii_rxd[15]    in     H21      2     D    -              LVCMOS25
rgmii_txc[3]     out    F25      2     A    -              LVCMOS25
rgmii_tx_ctl[3]  out    F26      2     B    -              LVCMOS25
rgmii_txd[12]    out    E23      2     C    -              LVCMOS25
rgmii_txd[13]    out    F24      2     D    -              LVCMOS25
rgmii_txd[14]    out    D25      2     A    -              LVCMOS25
rgmii_txd[15]    out    E26      2     B    -              LVCMOS25
rgmii_rxc[4]     in     K23      2     A    PCLKT2_1       LVCMOS25
rgmii_rx_ctl[4]  in     K22      2     A    GR_PCLK2_1     LVCMOS25
rgmii_rxd[16]    in     J23      2     B    -              LVCMOS25
rgmii_rxd[17]    in     J21      2     A    -              LVCMOS25
rgmii_rxd[18]    in     K21      2     B    -              LVCMOS25
rgmii_rxd[19]    in     F22      2     A    -              LVCMOS25
rgmii_txc[4]     out    E24      2     C    -              LVCMOS25
rgmii_tx_ctl[4]  out    D26      2     D    -              LVCMOS25
rgmii_txd[16]    out    D23      2     A    -              LVCMOS25
rgmii_txd[17]    out    D24      2     B    -              LVCMOS25
rgmii_txd[18]    out    B26      2     C    -              LVCMOS25
rgmii_txd[19]    out    B24      2     D    -              LVCMOS25
rgmii_rxc[5]     in     H25      3     C    PCLKT3_0       LVCMOS25
rgmii_rx_ctl[5]  in     H26      3     D    PCLKC3_0       LVCMOS25
rgmii_rxd[20]    in     K25      3     A    GR_PCLK3_0     LVCMOS25
rgmii_rxd[21]    in     J26      3     B    -              LVCMOS25
rgmii_rxd[22]    in     K24      3     C    GR_PCLK3_1     LVCMOS25
rgmii_rxd[23]    in     L24      3     D    -              LVCMOS25
rgmii_txc[5]     out    L25      3     A    -              LVCMOS25
rgmii_tx_ctl[5]  out    M26      3     B    -              LVCMOS25
rgmii_txd[20]    out    K26      3     C    -              LVCMOS25
rgmii_txd[21]    out    L26      3     D    -              LVCMOS25
rgmii_txd[22]    out    L23      2     B    PCLKC2_1       LVCMOS25
rgmii_txd[23]    out    N22      2     D    PCLKC2_0       LVCMOS25
rgmii_rxc[6]     in     A12      0     A    PCLKT0_0       LVCMOS25
rgmii_rx_ctl[6]  in     A13      0     B    PCLKC0_0       LVCMOS25
rgmii_rxd[24]    in     A10      0     A    -              LVCMOS25
rgmii_rxd[25]    in     A11      0     B    -              LVCMOS25
rgmii_rxd[26]    in     C10      0     A    -              LVCMOS25
rgmii_rxd[27]    in     B10      0     B    -              LVCMOS25
rgmii_txc[6]     out    D9       0     A    -              LVCMOS25
rgmii_tx_ctl[6]  out    C9       0     B    -              LVCMOS25
rgmii_txd[24]    out    E8       0     A    -              LVCMOS25
rgmii_txd[25]    out    D8       0     B    -              LVCMOS25
rgmii_txd[26]    out    B8       0     A    -              LVCMOS25
rgmii_txd[27]    out    C8       0     B    -              LVCMOS25
rgmii_rxc[7]     in     E11      0     A    PCLKT0_1       LVCMOS25
rgmii_rx_ctl[7]  in     D11      0     B    PCLKC0_1       LVCMOS25
rgmii_rxd[28]    in     C11      0     A    GR_PCLK0_1     LVCMOS25
rgmii_rxd[29]    in     B11      0     B    GR_PCLK0_0     LVCMOS25
rgmii_rxd[30]    in     E10      0     A    -              LVCMOS25
rgmii_rxd[31]    in     D10      0     B    -              LVCMOS25
rgmii_txc[7]     out    A8       0     A    -              LVCMOS25
rgmii_tx_ctl[7]  out    A9       0     B    -              LVCMOS25
rgmii_txd[28]    out    A5       0     A    -              LVCMOS25
rgmii_txd[29]    out    A6       0     B    -              LVCMOS25
rgmii_txd[30]    out    C6       0     A    -              LVCMOS25
rgmii_txd[31]    out    B6       0     B    -              LVCMOS25
mdc              out    C23      2     C    -              LVCMOS25
mdio             inout  C24      2     D    -              LVCMOS25
phy_rst_n        out    C26      2     B    URC_GPLL0C_IN  LVCMOS25
lvds_tx_p[0]     out    C2/C1    7     A/B  ULC_GPLL0T_IN  LVDS
lvds_tx_p[1]     out    D4/D3    7     A/B  -              LVDS
lvds_tx_p[2]     out    D2/E1    7     A/B  -              LVDS
lvds_tx_p[3]     out    F2/F1    7     A/B  -              LVDS
lvds_tx_p[4]     out    F5/F4    7     A/B  -              LVDS
lvds_tx_p[5]     out    J6/K6    7     A/B  -              LVDS
lvds_tx_p[6]     out    K5/J4    7     A/B  GR_PCLK7_1     LVDS
lvds_tx_p[7]     out    K4/L4    7     A/B  PCLKT7_1       LVDS
lvds_tx_p[8]     out    K2/J1    6     A/B  GR_PCLK6_0     LVDS
lvds_tx_p[18]    out    L2/M1    6     A/B  -              LVDS
lvds_tx_p[9]     out    N1/N2    6     A/B  -              LVDS
lvds_tx_p[10]    out    P4/P5    6     A/B  -              LVDS
lvds_tx_p[11]    out    R4/T5    6     A/B  -              LVDS
lvds_tx_p[12]    out    V4/U5    6     A/B  -              LVDS
lvds_tx_p[13]    out    W4/V6    6     A/B  -              LVDS
lvds_tx_p[14]    out    T3/U3    6     A/B  -              LVDS
lvds_tx_p[15]    out    P2/P1    6     A/B  -              LVDS
lvds_tx_p[16]    out    V1/U2    6     A/B  -              LVDS
lvds_tx_p[17]    out    V3/W1    6     A/B  -              LVDS
lvds_rx_p[18]    in     H24/J24  3     A/B  PCLKT3_1       LVDS
lvds_rx_p[0]     in     N26/N25  3     A/B  -              LVDS
lvds_rx_p[1]     in     N24/M24  3     C/D  -              LVDS
lvds_rx_p[2]     in     P23/P22  3     A/B  -              LVDS
lvds_rx_p[3]     in     P21/N23  3     C/D  -              LVDS
lvds_rx_p[4]     in     R23/T22  3     A/B  -              LVDS
lvds_rx_p[5]     in     R21/T23  3     C/D  -              LVDS
lvds_rx_p[6]     in     V23/U22  3     A/B  -              LVDS
lvds_rx_p[7]     in     U21/U23  3     C/D  -              LVDS
lvds_rx_p[8]     in     W23/V21  3     A/B  -              LVDS
lvds_rx_p[9]     in     W22/W21  3     C/D  -              LVDS
lvds_rx_p[10]    in     T24/U24  3     A/B  -              LVDS
lvds_rx_p[11]    in     R24/P24  3     C/D  -              LVDS
lvds_rx_p[12]    in     P25/P26  3     A/B  -              LVDS
lvds_rx_p[13]    in     T25/R26  3     C/D  -              LVDS
lvds_rx_p[14]    in     V26/U25  3     A/B  -              LVDS
lvds_rx_p[15]    in     U26/T26  3     C/D  -              LVDS
lvds_rx_p[16]    in     V24/W26  3     A/B  -              LVDS
lvds_rx_p[17]    in     W25/W24  3     C/D  LRC_GPLL0T_IN  LVDS
hram_cs_n        out    AA22     4     A    -              LVCMOS18
hram_rst_n       out    AA23     4     B    -              LVCMOS18
hram_ck          out    AB24     4     A    -              LVCMOS18
hram_ck_n        out    AA24     4     B    -              LVCMOS18
hram_dq[0]       inout  AB25     4     A    -              LVCMOS18
hram_dq[1]       inout  AA25     4     B    -              LVCMOS18
hram_dq[2]       inout  AE25     4     A    -              LVCMOS18
hram_dq[3]       inout  AD25     4     B    -              LVCMOS18
hram_rwds        inout  AF25     4     A    -              LVCMOS18
hram_dq[4]       inout  AE26     4     B    -              LVCMOS18
hram_dq[5]       inout  AD26     4     A    -              LVCMOS18
hram_dq[6]       inout  AC26     4     B    -              LVCMOS18
hram_dq[7]       inout  AB26     4     A    -              LVCMOS18
usb_clk          in     D13      1     A    PCLKT1_0       LVCMOS33
usb_data[0]      inout  C13      1     A    GR_PCLK1_0     LVCMOS33
usb_data[1]      inout  C14      1     B    GR_PCLK1_1     LVCMOS33
usb_data[2]      inout  B13      1     A    -              LVCMOS33
usb_data[3]      inout  B14      1     B    -              LVCMOS33
usb_data[4]      inout  A14      1     A    -              LVCMOS33
usb_data[5]      inout  A15      1     B    -              LVCMOS33
usb_data[6]      inout  D16      1     A    -              LVCMOS33
usb_data[7]      inout  E16      1     B    -              LVCMOS33
usb_rxf_n        in     B16      1     A    -              LVCMOS33
usb_txe_n        in     C16      1     B    -              LVCMOS33
usb_rd_n         out    A16      1     A    -              LVCMOS33
usb_wr_n         out    A17      1     B    -              LVCMOS33
usb_oe_n         out    B17      1     A    -              LVCMOS33
usb_siwu_n       out    C17      1     B    -              LVCMOS33
rst_n_pin        in     D17      1     A    -              LVCMOS33
led[0]           out    C18      1     A    -              LVCMOS33
led[1]           out    D18      1     B    -              LVCMOS33
led[2]           out    E19      1     A    -              LVCMOS33
led[3]           out    D19      1     B    -              LVCMOS33
===============  =====  =======  ====  ===  =============  ========

Pins used: 209 of 259.

====  ====  ===============================================================================
Bank  Free  Pins
====  ====  ===============================================================================
0     8     A2 A3 B4 A4 D5 C5 E6 D6
1     20    E13 E14 D14 E17 C19 B19 A18 A19 A21 A22 B21 C21 D21 E21 C22 D22 A23 B23 A24 A25
2     3     C25 F23 H22
4     1     AA26
6     1     W3
7     4     C4 C3 B1 B3
8     13    AA1 AB1 AC1 AD1 AE1 AF2 AD2 AE2 AB2 AC2 AA2 AB3 AD3
====  ====  ===============================================================================

.. end of generated part
