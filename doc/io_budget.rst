I/O timing budgets
==================

The port has four kinds of external interface: eight RGMII ports at 125 MHz DDR, the trunk of 18 LVDS lanes and a
forwarded clock at 600 Mb/s in each direction, the HyperRAM at 100 MHz and the USB FIFO at 60 MHz. nextpnr-ecp5 0.11
takes no input or output delay constraint, so no tool checks these windows, and the budgets below are the only
check. Every interface is captured or launched in its own clock, which enters the device on a PCLK pin or comes from
a PLL and is carried on the primary network (the trunk lanes run on edge clocks).

``make io-timing`` prints the I/O cell figures of speed grade 7 from the Trellis timing database, the pad and clock
arcs of a small probe design routed alone (``make io-probe``), the routed paths that the budgets use from a nextpnr
log, the half-clock USB path of the host bridge routed alone (``make ooc-host``) and every margin of this note
(``scripts/io_timing.py``). It fails while any window of the design as built does not close. ``make io-timing-check``
runs in CI on the database with short excerpts of those logs and rejects bad inputs. The margins below come from the
database on this machine and from the routed log of commit accb55e, seed 1, apart from the USB FIFO, whose figures
are given in its section. Since that commit the RGMII receive inputs have gained the DELAYF that each now passes. A
positive margin closes.

Figures that the database does not give
---------------------------------------

The database describes the I/O registers and buffers but not the clock networks. Its interconnect file has 368
wire classes and none of them on a clock network, and it has no entry for DELAYF, DELAYG, IDDR71B, ODDR71B, DCCA,
ECLKSYNCB or CLKDIVF. In the probe route nextpnr models the route from a PCLK pin to its DCC as 0.25 ns and every
sink of the primary network after it as zero. We therefore assume the insertion delay and skew of the primary
network. The insertion is the least known figure of this note, and each RGMII receive window is also given as the
range of insertion over which it closes.

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Figure
     - Value
     - Source
   * - Primary clock insertion, clock pin input buffer to an I/O cell or slice
     - 1.5 to 3.0 ns
     - assumed
   * - Primary clock skew between two I/O cells of one bank
     - ±0.1 ns
     - assumed
   * - Board skew between the clock and a data trace of one interface
     - ±0.1 ns
     - assumed
   * - DELAYF step
     - 25 ps
     - assumed (the same figure as the simulation model of the cell)
   * - Primary clock insertion in the testbench
     - 2.25 ns
     - middle of the assumed range, board model of the testbench

RGMII receive
-------------

Each port captures RXD[3:0] and RX_CTL in IDDRX1F cells clocked by its RXC, which enters a PCLK pin and reaches the
cells over the primary network. Every data input passes a DELAYF first. The PHY is strapped with its receive clock
delay off and its transmit clock delay on, so it launches RXD and RX_CTL within TskewT of each RXC edge, and the
insertion of the primary network takes the place of the 2 ns that an RGMII-ID PHY would add. The DELAYF cells load
13 taps (0.33 ns) at reset and can be moved through RX_DELAY of the RGMII bridge (*Fronthaul aggregation port:
interface*, RGMII bridge registers), so a board can be trimmed without a new image.

Inside the device the clock travels through its input buffer and the primary network, and the data through its
input buffer, the route to the I/O cell and the DELAYF, so the clock reaches the IDDRX1F 1.37 to 3.03 ns after the
data without the delay and 1.05 to 2.71 ns after it with 13 taps. The data may change 0.6 ns (TskewT and board skew)
either side of the edge at the pins, and the following edge comes one low or high time (3.6 ns at 45% duty) later.
The IDDRX1F needs 0.353 ns of setup and 0.215 ns of hold, which leaves

* setup 1.05 − 0.6 − 0.353 = 0.09 ns,
* hold 3.6 − 0.6 − 2.71 − 0.215 = 0.08 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Figure
     - Value
     - Source
   * - TsetupT, TholdT (PHY delay on)
     - 1.2 ns min
     - RGMII v2.0, Timing Specifics, Table 2
   * - TskewT (PHY delay off)
     - ±0.5 ns
     - RGMII v2.0, Timing Specifics, Table 2
   * - Internal clock delay of the PHY
     - 2.0 ns
     - RGMII v2.0, RGMII-ID option
   * - Clock period, duty cycle
     - 8.0 ns, 45% to 55%
     - RGMII v2.0, Table 2 (Duty_G)
   * - LVCMOS25 input buffer, PAD to PADDI
     - 0.857 to 0.940 ns
     - database
   * - Pad to IDDRX1F data input
     - 0.05 ns
     - probe route
   * - IDDRX1F setup, hold of DI to CLK
     - 0.353, 0.215 ns
     - database

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Case
     - Setup
     - Hold
     - Closes for an insertion of
   * - PHY delay off, DELAYF of 13 taps (as built)
     - 0.09 ns
     - 0.08 ns
     - 1.42 to 3.07 ns
   * - PHY delay off, no data delay
     - 0.41 ns
     - −0.25 ns
     - 1.09 to 2.75 ns
   * - PHY delay on, no data delay
     - 2.11 ns
     - −2.15 ns
     - 0 to 0.85 ns
   * - PHY delay on, DELAYF of 85 taps
     - −0.01 ns
     - −0.02 ns
     - 1.52 to 2.97 ns

As built, the window closes over the whole assumed insertion range of 1.5 to 3.0 ns, with 0.08 ns to spare at the
long end and 0.08 ns at the short end. ``make io-timing`` fails if the row as built stops covering that range, and
``make io-timing-check`` shows this on a probe with 0.25 ns more on the data path.

* The PHY delay must stay off. With it on, the primary network delays RXC by about as much again as the PHY does,
  the sampling edge lands behind the data eye and hold fails by 0.6 to 2.2 ns over the assumed insertion.
* With the PHY delay on, the best setting is 85 taps (2.1 ns). The window then leaves 1.63 ns for the insertion less
  the delay, which is less than the 1.67 ns by which the clock path can vary, so it misses by 0.02 ns at the ends of
  the assumed range. It is a trim for a board whose PHY cannot be strapped, not a setting for every board.
* The delay of the DELAYF at 0 taps is not in the database and is taken as zero. A fixed delay of the cell acts like
  extra taps and uses up the 0.08 ns of hold margin at 3.2 taps, which is one more reason to keep RX_DELAY trimmable.
* Each tap moves the window by 25 ps (assumed). Once the insertion of a real board is known, RX_DELAY should be set
  to centre the window on it: the taps that centre it are (insertion − 1.92 ns) / 25 ps for the PHY delay off.

The testbench reproduces this arrangement. The board model delays RXC by 2.25 ns on its way into the device and shows
old or new data at random for the IDDRX1F setup and hold after every data edge, so that a sample inside the cell's
window takes either level (*Fronthaul aggregation port: specification*, Verification). With 13 taps the window is
met with about 1.9 ns on each side. With the PHY delay on, 13 taps leave the sample 0.075 ns after the data edge and
fail, and 85 taps pass.

RGMII transmit
--------------

TXD[3:0], TX_CTL and TXC leave through ODDRX1F cells on ``rgmii_tx_clk`` and LVCMOS25 outputs with fast slew. TXC
carries the pattern 1, 0, so it leaves edge-aligned with the data, and the PHY adds the 2 ns clock delay. The PHY
then requires the data at its pins within TskewT (±0.5 ns) of TXC.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - Figure
     - Value
     - Source
   * - ODDRX1F clock to output, spread over the corners
     - 0.861 to 0.865 ns
     - database
   * - LVCMOS25 output buffer, PADDO to PAD
     - 1.841 to 1.844 ns
     - database
   * - Primary clock skew, board skew
     - ±0.1 ns each
     - assumed
   * - TskewT at the PHY
     - ±0.5 ns
     - RGMII v2.0, Timing Specifics, Table 2

The clock and the data take identical cells, so only the spread of the cells (7 ps), the clock skew between them and
the board skew separate TXC from TXD, 0.21 ns in all. The margin is 0.5 − 0.21 = 0.29 ns at each edge, and the
transmit window closes with the PHY adding the delay. No delay cell and no PHY setting is needed.

Trunk LVDS
----------

Each lane runs at 600 Mb/s, so the unit interval is 1.667 ns. The receiver samples every lane with an IDDR71B on the
300 MHz edge clock of the forwarded clock, after a DELAYF that training sets to the eye centre (see *Fronthaul
aggregation port: specification*, Trunk link, Training). The path of the forwarded clock from its PCLK pair to the
IDDR71B cells is a fixed offset against each lane, and training absorbs it together with the static skew of every
lane. Only jitter, the sampling aperture, duty-cycle distortion, the centring error and drift after training
narrow the eye. Both edges of the edge clock sample through one DELAYF setting, so a distorted duty cycle shifts
every second sample against the first and takes its full size off the eye.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Figure
     - Value
     - Source
   * - Unit interval
     - 1.667 ns
     - 600 Mb/s
   * - Lane-to-lane cable skew
     - up to 2 UI (3.33 ns) either way
     - assumed cable figure, from the requirements
   * - Total jitter at the receiver, transmitter and cable
     - 0.25 UI (0.417 ns) peak to peak
     - assumed
   * - Duty-cycle distortion of the edge clock
     - 0.05 UI (0.083 ns)
     - assumed
   * - Sampling aperture, setup 0.365 plus hold 0.055
     - 0.420 ns
     - database, IDDRX2F on ECLK (IDDR71B has no entry)
   * - DELAYF step
     - 25 ps
     - assumed
   * - Phase drift after training
     - ±0.1 ns
     - assumed

The eye that training must find is 1.667 − 0.417 − 0.420 − 0.083 = 0.747 ns, or about 30 taps. The eye scan takes 16
points 8 taps apart, so the centre it computes from the first and last point inside the eye is within half a step (0.1
ns) of the true centre. After drift the margin is 0.373 − 0.1 − 0.1 = 0.17 ns at each edge, and the lane window
closes.

* The scan runs from tap 0 to tap 120 (3.0 ns). The eye that the lane found at its start tap (48 to 72, 1.2 to
  1.8 ns) reaches at most 0.75 ns either side of it, so it lies wholly inside the scan.
* The scan keeps working for a tap step between 15.6 ps (tap 48 still lies an eye width above tap 0) and 46.7 ps
  (two scan points still fall inside the eye). The 32-tap move of the SLIP state is 0.8 ns, or half a bit, at 25 ps.
* Cable skew does not narrow the eye of a lane. After the DELAYF the skew left between lanes is a whole number of
  bits, which the bit slip of each lane and the one-word deskew absorb (up to 6 bit times, 4 from the cable and 2 from
  the choice of taps).

HyperRAM
--------

The controller runs on ``hram_clk`` (100 MHz) and drives CK from the second output of PLL B, ``hram_clk90``, which
is one VCO cycle and four eighths (1.667 + 0.833 = 2.5 ns) later. DQ and RWDS leave through ODDRX1F cells on
``hram_clk``, CK and CK# through ODDRX1F cells on ``hram_clk90`` and then the DELAYF of their own pads, all as
LVCMOS18. Read data passes a DELAYF and is sampled by IDDRX1F cells on ``hram_clk``. RWDS is sampled in the same way
and is used only to find the word boundaries. The controller sets the DELAYF of all nine inputs, and when it has to
the DELAYF of CK and CK#, in a calibration after every reset of its domain (*Fronthaul aggregation port:
specification*, Trace, HyperRAM read calibration).

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Figure
     - Value
     - Source
   * - DQ and RWDS setup and hold to CK, write (tIS, tIH)
     - 1.0 ns each
     - assumed, datasheet of a typical 64 Mbit 1.8 V HyperRAM at 100 MHz
   * - CK to DQ and RWDS valid, read (tCKD)
     - 1.0 to 5.5 ns
     - assumed, same datasheet
   * - CK to DQ invalid, read (tCKDI)
     - 0.5 ns min
     - assumed, same datasheet
   * - Transition zone of one part, first DQ bit leaving to last bit valid
     - 2.0 ns
     - assumed, the same as the testbench model
   * - Drift of the read timing after calibration
     - ±0.1 ns
     - assumed
   * - CK to DQ valid, invalid in the testbench HyperRAM model (defaults)
     - 3.0 ns, 1.0 ns
     - testbench model
   * - Board flight time, each way
     - 0.15 ns
     - assumed
   * - Skew between the two PLL B outputs
     - ±0.1 ns
     - assumed
   * - ODDRX1F clock to output
     - 0.861 to 0.865 ns
     - database
   * - LVCMOS18 output buffer, input buffer
     - 1.520 to 1.794 ns, 1.228 to 1.352 ns
     - database
   * - IDDRX1F setup, hold
     - 0.353, 0.215 ns
     - database

Writes are centred by the 90-degree clock. DQ changes at a ``hram_clk`` edge and CK moves 2.5 ns later through the
same kind of cell, so the spread of the output cells (0.28 ns), the PLL skew, the clock skew and half the board skew
(0.53 ns in all) come off the 2.5 ns. Setup and hold to CK each have 2.5 − 0.53 − 1.0 = 0.97 ns, and the write
window closes. The CK and CK# DELAYF cells stay at tap 0 unless the calibration needs its second sweep (below); it
then leaves them at 24 taps (0.6 ns) for every access until the next calibration, which takes 0.6 ns off the hold of
DQ and RWDS after each CK edge and adds it to their setup: 1.57 ns setup and 0.37 ns hold, and the write window
still closes. The database has no figure for DELAYF, so tap 0 is taken to add nothing to CK, as to the inputs.

Read calibration
~~~~~~~~~~~~~~~~

Against CK the assumed device leaves no read window at all, because a byte may become valid as late as 5.5 ns after
its CK edge and the byte before may already have gone 0.5 ns after that edge, 5 ns earlier. A fixed DELAYF therefore
cannot close the read from datasheet figures. The sample instant at the pins, counted from the CK edge at the device,
is 7.5 ns less the DELAYF, the two flight times, the CK output path and the DQ input path. The table below keeps the
fixed settings that were considered before calibration.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Fixed DELAYF, no calibration
     - Setup
     - Hold
     - Closes
   * - 120 taps, testbench model figures
     - 1.64 ns
     - −0.01 ns
     - no
   * - 120 taps, assumed device figures
     - −0.86 ns
     - −0.51 ns
     - no
   * - 127 taps (the largest), testbench model figures
     - 1.46 ns
     - 0.17 ns
     - yes
   * - 127 taps, assumed device figures
     - −1.04 ns
     - −0.33 ns
     - no

The design now calibrates instead. It reads CR0 at every tap from 0 to 127 and sets the middle of the longest run
of taps that read it back. Calibration measures through the cells themselves, so it absorbs the part's own tCKD and
tCKDI, both flight times, the output and input cells, the clock insertion and the PLL skew. What is left:

* the drift of the read timing after calibration, ±0.1 ns assumed;
* the rounding of the centre, since a run of n passing taps puts the chosen tap (n − 1) // 2 taps from its nearer
  end, and the true edge lies up to one tap beyond the last passing tap.

The controller rejects a run shorter than 16 taps, so the margin as built is at least 7 × 25 ps − 0.1 = 0.075 ns at
each edge. A window of one part is 5.0 − 2.0 (transition zone) − 0.568 (IDDRX1F aperture) − 0.124 (input buffer
spread) − 0.2 (board skew) = 2.11 ns, or 84 taps, and when it lies wholly inside the tap range the margin is 41 ×
25 ps − 0.1 = 0.93 ns.

Second sweep
^^^^^^^^^^^^

Taps 0 to 127 cover 3.2 ns of the 5 ns byte, and where the window falls on the byte depends on the round trip, which
is not known before the board is measured. Release 1.0 swept the taps once. When the window straddled the 1.8 ns that
no tap reaches, the run at each end of the range was short, and for an 84-tap window no run of 16 taps existed at 19
of the 200 tap positions of the round trip (9.5%), where the HyperRAM was unusable.

Moving the sample instant instead is not possible. A pad's IDDRX1F and ODDRX1F share one clock, so the data pads
sample on ``hram_clk`` because they launch on it, and the write centring fixes ``hram_clk90`` for CK. The inverted
clock at the IDDRX1F, or the other one of its two samples, is 5 ns away, exactly one byte, and samples the same
instant of the next byte. A second clock phase at the data pads would need a new primary network, and the device has
none to spare.

The round trip itself can move, through the DELAYF of the CK and CK# pads, which sits after their ODDRX1F (the
Trellis database has the output-delay setting for the bottom pads of bank 4, and nextpnr packs it into their I/O
logic). When the first sweep finds no run of 16 taps, the controller moves both CK delays to 24 taps (0.6 ns) and
sweeps taps 0 to 127 again. Every byte then leaves
the device 0.6 ns later, so the window lies 24 taps lower in the range, and the taps reach 3.2 + 0.6 = 3.8 ns of
the byte over the two sweeps. The controller sets the middle of the longest run of the second sweep and keeps the CK
delay for every access until the next calibration. A window that passed the first sweep is kept as before, so the
second sweep and its cost to the write hold (0.37 ns above) come only where release 1.0 had no window. The shift is
the one that gives every position of the 84-tap window a run of 16 taps with room over: 20 taps would be enough, 24
leave at least 21.

With the window starting s taps into the byte (position s of 200, taps s to s + 83 modulo 200 passing), calibration
sets:

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Position s
     - First sweep, longest run
     - Second sweep, CK 24 taps later
     - Window set
     - Margin each side
   * - 0 to 44
     - 84 taps, s to s + 83
     - not swept
     - 84 taps
     - 0.93 ns
   * - 45 to 112
     - 128 − s taps (83 to 16), s to 127
     - not swept
     - 83 to 16 taps
     - 0.93 to 0.08 ns
   * - 113 to 131
     - 6 to 15 taps (release 1.0: unusable)
     - 152 − s taps (39 to 21), s − 24 to 127
     - 39 to 21 taps, CK delayed
     - 0.38 to 0.15 ns
   * - 132 to 199
     - s − 116 taps (16 to 83), 0 to s − 117
     - not swept
     - 16 to 83 taps
     - 0.08 to 0.93 ns

Every one of the 200 positions calibrates, the shortest windows being the 16 taps of positions 112 and 132 in the
first sweep, and 21 taps (position 131) in the second. The two sweeps leave a run of 16 taps at every position for
any window of at least 79 taps (1.98 ns), 5 taps less than the window of one part assumed here. The calibration still
fails without a run of 16 taps in either sweep, for instance with no memory attached or a part that leaves no window,
and the HyperRAM is then unusable: the trace counts its records as lost and refuses readouts, but never reads wrong
data. ``make io-timing`` prints these counts from the database and fails while any position is left without a
window; ``make io-timing-check`` shows that the first sweep alone leaves 19 positions.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - After calibration
     - Setup
     - Hold
     - Closes
   * - Shortest accepted window, 16 taps (as built)
     - 0.08 ns
     - 0.08 ns
     - yes
   * - Shortest window of the second sweep, 21 taps
     - 0.15 ns
     - 0.15 ns
     - yes
   * - Whole 84-tap window inside the tap range
     - 0.93 ns
     - 0.93 ns
     - yes

In the testbench the model adds the slowest database figures for the CK output path and the input buffer and both
flight times, 4.311 ns in all. With the default figures (valid 3.0 ns, invalid 1.0 ns) taps 0 to 7 and 88 to 127
pass, and calibration sets tap 107 in the first sweep. The window is cut at tap 127, so only its lower edge is seen.
The bench of the controller (``make unit-hram``) gives the model the 84-tap window of one part (valid 3.9 ns, invalid
1.0 ns) and moves the flight time so that the window starts at each of the 200 positions in turn, half a tap from the
sample edges. It finds the table above tap for tap: 181 positions calibrate in the first sweep, and the 19 positions
113 to 131 in the second, with 39 down to 21 taps, and each reads its records back. A build without the second sweep
fails the same positions. The hram_moved and hram_no_window cases put boards at positions of this kind in the
two-board testbench.

USB FIFO
--------

The host bridge talks to a synchronous 245 FIFO whose 60 MHz clock enters a PCLK pin. The FIFO launches RXF#, TXE#
and read data after its clock's rising edge and samples OE#, RD#, WR# and write data on the same edge. Every USB pin
has its register in the pad cell:

* RXF#, TXE# and the eight data inputs are taken on the falling edge of the USB clock (IREG with the clock inverted).
* OE#, RD#, WR#, SIWU# and the data outputs leave an OREG on the rising edge, and the data enable a TSREG.

The bridge reads the falling-edge registers at the next rising edge. Its handshake is therefore the same as that
of a design that samples the pins at the rising edge, and the logic behind the input registers gets half a clock.
``make pack`` fails when a USB pin of the packed netlist is not taken or driven by a pad register on the right edge
(``scripts/check_usb_io.py``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure
     - Value
     - Source
   * - Clock period, high and low time
     - 16.67 ns, 7.5 ns min
     - assumed, datasheet of a typical USB bridge in synchronous 245 FIFO mode
   * - Clock to RXF#, TXE# and read data valid
     - 1.0 to 7.15 ns
     - assumed, same datasheet
   * - Setup and hold of OE#, RD#, WR# and write data
     - 8.0 ns, 0 ns
     - assumed, same datasheet
   * - LVCMOS33 input buffer, output buffer, output enable
     - 0.956 to 1.055, 1.903 to 2.433, 2.158 to 2.783 ns
     - database
   * - IREG setup, hold; OREG and TSREG clock to output
     - 0.378, 0.285 ns; 1.109 ns
     - database
   * - Input register to the bridge logic, bridge routed alone at 80 MHz
     - 4.49 ns, 5.04 ns
     - ``make ooc-host``, seeds 1 and 2
   * - Route from a pad cell to a slice
     - 0.782 ns
     - probe route

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case
     - Setup
     - Hold
     - Closes
   * - Inputs in the I/O register, falling edge, as built
     - 1.27 ns
     - 5.02 ns
     - yes
   * - Inputs in the I/O register, rising edge
     - 10.44 ns
     - −2.48 ns
     - no
   * - Outputs and data enable from the I/O registers, as built
     - 0.83 ns
     - 5.37 ns
     - yes
   * - Input register to the bridge logic, half a clock, as built
     - 1.58 ns
     - not applicable
     - yes

An input that the FIFO launches 7.15 ns after its edge reaches the pad register 1.27 ns before the falling edge,
even with the shortest clock insertion, and the next change comes 5.02 ns after it. A rising-edge input register
does not help, because the clock insertion places its sample inside the 1.0 to 7.15 ns in which the FIFO changes
its outputs. On the output side the data enable is the slowest path, because the output-enable buffer takes 0.35 ns
longer than the output buffer, so the worst margin is 0.83 ns and not the 0.97 ns of the OREG alone. Output hold
always closes, because nothing leaves the device before the clock insertion has passed.

The half-clock path needs a figure of its own. nextpnr-ecp5 0.11 treats a pad input register as a rising-edge
register even when its clock is inverted, so in the routed design it checks the path from that register against a
full clock. We route the host bridge alone, where the same registers sit in slices and the path is checked against
half a clock. The longest one, from a data input register through five LUTs to the request state, takes 5.46 ns
on seed 1 of release 3.3 (``make ooc-host``; 4.49 and 5.04 ns on seeds 1 and 2 of release 2.0). In the device the
register sits in the pad cell, one pad-to-slice route of 0.78 ns further away, so the path takes about 6.24 ns of
the 7.5 ns low time less 0.1 ns of clock skew, which leaves 1.16 ns, the figure that ``make io-timing`` prints with
the log of ``make ooc-host``. This margin is an estimate built from runs of the bridge alone and is not checked by a tool on the routed
design.

None of the USB windows above depends on a routed fabric path any more, so the routed log gives the USB FIFO no
figure. The whole design of release 3.3 routed on seeds 1 to 4 with all 14 pins in pad cells and the USB
clock at 97.99 to 101.79 MHz against 60 (run record ``runs/55-release-3.3.md``). The paths into the output
registers are inside that clock and met.

Before the registers moved into the pad cells the interface did not close in either direction. The figures below
come from the routed log of commit accb55e, seed 1, and from this note.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Slice flops (accb55e)
     - Pad registers
     - Change
   * - Input setup
     - −0.19 ns
     - 1.27 ns
     - +1.46 ns
   * - Input hold
     - −1.68 ns
     - 5.02 ns
     - +6.70 ns
   * - Output setup
     - −4.17 ns
     - 0.83 ns
     - +5.00 ns

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Interface
     - Setup
     - Hold
     - State as built
   * - RGMII receive, PHY delay off, 13 taps
     - 0.09 ns
     - 0.08 ns
     - closes for an insertion of 1.42 to 3.07 ns
   * - RGMII transmit, PHY delay on
     - 0.29 ns
     - 0.29 ns
     - closes
   * - Trunk receive lane after training
     - 0.17 ns
     - 0.17 ns
     - closes
   * - HyperRAM write
     - 0.97 ns
     - 0.97 ns
     - closes
   * - HyperRAM write after a second calibration sweep, CK 24 taps later
     - 1.57 ns
     - 0.37 ns
     - closes
   * - HyperRAM read after calibration
     - 0.08 ns
     - 0.08 ns
     - closes for a window of at least 16 taps, which one of the two sweeps finds at every round trip of an 84-tap
       window; otherwise the HyperRAM is marked unusable
   * - USB FIFO input
     - 1.27 ns
     - 5.02 ns
     - closes
   * - USB FIFO output
     - 0.83 ns
     - 5.37 ns
     - closes

The trunk transmit side has no budget of its own. The forwarded clock leaves through the same ODDR71B cells as the
lanes and the receiver trains against it, so only jitter matters, and it is counted at the receiver.

The I/O standards of the constraints match the assumed parts (LVCMOS25 for the RGMII PHYs, LVCMOS18 for the HyperRAM,
LVCMOS33 for the USB FIFO, LVDS with 100 ohm termination at the trunk receiver). CK# of the HyperRAM is a second
single-ended output driven in opposite phase, so its crossing with CK moves by up to the 0.28 ns spread of the output
cells. The constraints carry no input or output delay, because nextpnr-ecp5 0.11 reads none, and hold is not
analysed by nextpnr at all.

Every assumed figure above must be replaced by a measured or datasheet figure before the image is trusted on a board,
the primary clock insertion first. Nothing in this note was measured on hardware.
