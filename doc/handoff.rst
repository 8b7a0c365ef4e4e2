Hand-off: clocks, resets, crossings and floorplan
=================================================

The image holds fifteen clocks on sixteen primary networks, fourteen reset domains and about a hundred and twenty
groups of clock crossings. This note gives the resources that each of them takes in the routed device, how every
domain leaves reset, and the bound that every crossing needs with its routed figure. The derivations of the
frequencies are in *Fronthaul aggregation port: specification*, Clocks and Resets, the pins and banks in *Pin and
bank plan*, and the I/O windows in *I/O timing budgets*.

Clock plan
----------

Both PLLs take the 25 MHz oscillator on W2 with no reference divider.

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - PLL
     - Feedback
     - VCO
     - Output
     - Divider, phase and use
   * - A
     - CLKOP, ÷5
     - 625 MHz
     - CLKOP
     - ÷5, 125 MHz, ``rgmii_tx_clk`` and feedback
   * - A
     -
     -
     - CLKOS
     - ÷16, 39.0625 MHz, ``core_clk``
   * - B
     - CLKOP, ÷12
     - 600 MHz
     - CLKOP
     - ÷2, 300 MHz, ``trunk_tx_eclk`` and feedback
   * - B
     -
     -
     - CLKOS
     - ÷6, CPHASE 1, 100 MHz, ``hram_clk``
   * - B
     -
     -
     - CLKOS2
     - ÷6, CPHASE 2 and FPHASE 4, 100 MHz 2.5 ns after CLKOS, ``hram_clk90`` (HyperRAM CK only)

.. list-table:: Clock resources in the routed device
   :header-rows: 1
   :widths: 22 14 64

   * - Clock
     - Frequency
     - Network
   * - ``core_clk``
     - 39.0625 MHz
     - primary, through a DCCA
   * - ``rgmii_tx_clk``
     - 125 MHz
     - primary 11
   * - ``rgmii_rxc[0]`` to ``[7]``
     - 125 MHz
     - primary 9 down to 2, from PCLK pins
   * - ``trunk_tx_eclk``
     - 300 MHz
     - edge clock ECLK0 of banks 6 and 7 through an ECLKSYNCB, divided by a CLKDIVF (÷3.5)
   * - ``trunk_tx_clk``
     - 85.714 MHz
     - primary 10, from the transmit CLKDIVF
   * - ``trunk_rx_eclk``
     - 300 MHz
     - the forwarded clock pair ``lvds_rx_p[18]``, edge clock ECLK0 of bank 3 through an ECLKSYNCB
   * - ``trunk_rx_clk``
     - 85.714 MHz
     - primary 12, from the receive CLKDIVF
   * - ``hram_clk``
     - 100 MHz
     - primary, through a DCCA
   * - ``hram_clk90``
     - 100 MHz
     - primary 0, loads only the CK and CK# output cells
   * - ``usb_clk``
     - 60 MHz
     - primary 1, from a PCLK pin
   * - core reset
     - none
     - primary, through a DCCA, loads the reset pins of 23,507 flops

All 16 DCCA of the primary networks are used. nextpnr prints the network number of thirteen of them; ``core_clk``,
``hram_clk`` and the core reset take the three that remain. The edge clock groups use 2 of 10 ECLKSYNCB, 2 of 4
CLKDIVF and 3 of 8 edge clock buffers. The figures come from the routed log and netlist of the committed seed, seed 1 of
release 3.3, the seed that ``make full`` released (run record ``runs/56-release-3.3-make-release.md``); the clock
resources are those of release 2.0.

Reset plan
----------

Every domain resets asynchronously and releases on the third edge of its own clock, in a ``fap_reset_sync`` of three
flops placed next to the logic it releases. The release is a path inside the domain, which nextpnr times as setup
and hold at the flops' reset pins, so its figure is part of each clock's routed frequency.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Domain
     - Reset by
     - Synchronizer and release
   * - core
     - reset pin, PLL A unlock, SOFT_RESET bit 0 stretched to 8 cycles
     - one synchronizer in the clock unit, then the sixteenth primary network to every core flop
   * - rgmii_tx
     - reset pin, PLL A unlock, SOFT_RESET bit 1
     - three active-high flops in each RGMII bridge next to TXD0, fed by the request before synchronization
   * - rgmii_rx p
     - reset pin, clock monitor p, SOFT_RESET bit 2 + p
     - one synchronizer in the clock unit and a second in bridge p next to its pins, so the receive logic leaves
       reset three edges after the domain
   * - trunk_tx
     - reset pin, PLL B unlock, SOFT_RESET bit 10
     - the clock unit's synchronizer, then the link reset of the edge clock group (``fap_lvds_io_sync``), which
       restarts ECLKSYNCB and CLKDIVF before the lanes leave reset
   * - trunk_rx
     - reset pin, clock monitor 8, SOFT_RESET bit 11
     - as trunk_tx, for the receive edge clock group
   * - hram
     - reset pin, PLL B unlock, SOFT_RESET bit 12
     - the clock unit's synchronizer, then three active-high flops each in the HyperRAM controller and the trace's
       HyperRAM side
   * - usb
     - reset pin, clock monitor 9, SOFT_RESET bit 13 (a pulse)
     - one synchronizer in the clock unit

The clock monitors run a reset synchronizer of their own on the monitored clock. The decoder sees each domain's reset
through a two-flop synchronizer on the core clock and refuses an access at the first two core edges after a release,
as *Fronthaul aggregation port: interface*, Requests that meet, gives.

Clock crossings
---------------

``make crossings`` loads the routed netlist of a seed into nextpnr, finds every capture pin whose data comes from
another clock, through any number of LUTs and carry cells, and takes the latest arrival from the routed wire delays
with the slowest corner of the Trellis database for the cells (0.460 ns clock to output, 0.208 ns per LUT).
``scripts/crossing_report.py`` sorts each pin into one of five kinds and checks it against the bound of its
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Kind
     - Synchronizer
     - Bound
   * - gray
     - Gray pointer of a ``fap_async_fifo``, Gray count of an RGMII event or a clock monitor, two flops
     - the delays of the bits of one instance differ by less than the shorter of the two clock periods, so the
       destination never takes a code with two bits in flight
   * - level
     - two flops (``fap_sync``) on a level, a toggle or one side of a four-phase handshake
     - the delay is below one destination period, so a change is seen at the second destination edge at the
       latest, which the round trips below assume
   * - payload
     - none of its own; the netlist must show that the data stays still while a Gray pointer or a handshake flag
       crosses (below)
     - the delay is below one destination period, because the data is taken at least one destination period after
       the pointer or request reaches the first synchronizer flop
   * - reset
     - a reset synchronizer stage, whose asynchronous reset comes from another clock or the reset pin
     - none on assertion; the release is synchronized; a reset pin of any other flop fed from another clock is a
       miss
   * - phase
     - none; ``hram_clk`` to ``hram_clk90`` of PLL B, a fixed 2.5 ns apart
     - 2.5 ns to a rising ``hram_clk90`` edge, 7.5 ns to a falling one

A payload pin passes only where ``flow/crossing_paths.py`` finds, for every cell of the launch clock behind it, one
of two structures in the netlist:

* the LUT RAM of a crossing FIFO, written under a Gray pointer synchronized from the capture clock and read at an
  address whose registers are on the capture clock and advance under a Gray pointer synchronized from the launch
  clock, each pointer moving on the synchronized copy of the other;
* a handshake register, which changes together with a flag that a synchronizer brings to the capture clock, while
  the flag's answer comes back through a second synchronizer, and a capture that takes its update from the flag's
  synchronizer.

A synchronizer here is two always enabled flops of one clock, the first fed straight from a flop of another clock
and feeding only the second, and a Gray pointer is two or more of them whose source flops share a clock enable.
Net names decide nothing, because synthesis often names a flop after an unrelated net. The search follows logic
and up to three registers on the launch side and one on the capture side, the depths of the register crossing of
the trunk receive unit, whose link side answers three registers after its request synchronizer. The evidence is
structural: it shows which synchronizers govern each end of the path, not that the data stays still for the whole
round trip, which rests on the design of each handshake below. A FIFO memory in flops or block RAM would need the
handshake form, and this design has none.

A payload without this evidence is a miss, as is a first synchronizer flop whose data passes through logic that
can glitch, a bound exceeded or a clock without a period. An inverter of a single flop counts as straight from the
flop. Paths that start at an input pad belong to the I/O budgets and are only counted. CI runs the check on an
excerpt of the crossing list of release 3.2, on seven planted faults and on a small design with a crossing FIFO,
the register crossing and one level taken into the core without a synchronizer, which must be its only miss
(``make crossings-check``).

The handshakes and their round trips, in cycles of the two clocks:

* The clear handshake of a crossing FIFO has four phases, and each phase passes two synchronizer flops and one
  register on the side that takes it, so the handshake ends at most three edges of the receiving clock per phase
  after both sides are out of reset.
* The register crossing of the trunk receive unit (``fap_lvds_reg_cross``) is a four-phase handshake with two
  flops each way and a response two link cycles after the request. The core side gives up after 64 core cycles.
* The snapshot of the trace counters crosses to the core side as a request and acknowledge pair with the counter
  values as payload.

.. include:: crossing_table.rst

Floorplan
---------

Every block RAM is bound to a site by ``flow/floorplan.py``, which runs before placement: each unit's memories sit on
a stretch of one EBR row. The queue manager's ring and cell memories fill sites 0 to 35 of row
Y70, and its enqueue cycle table, which feeds only the due flags of split backhaul, sits on row Y82 between the
uplink's hold line and the trunk receive unit's lookup memories. The head fetch copy of the queue manager's buffer
and links takes the free sites of row Y82 and then of row Y46. The rows and the reasons are in *Pin and bank plan*, Floorplan. The picture ``runs/placement.png`` shows the
placement of the committed seed, one colour per unit. Two groups of flops are bound to the logic tile nearest their
pad: the three transmit reset flops of each RGMII bridge, and the HyperRAM CK enable flop on the falling edge of
``hram_clk90`` with the CK# inverter, which feed the CK ODDR cells half a cycle later. No other region is constrained,
because the heap placer cannot take region constraints at this size and the static placer leaves the fabric free.

Timing sign-off
---------------

``make full`` places and routes four seeds side by side and checks each clock of the specification by name and
target, and the hold count, from every log. nextpnr-ecp5 0.11 times setup and hold inside each clock, with the hold
times of its database but without clock network skew, and treats clocks from different sources as unrelated, so
every path between them is left to the crossing check above. It analyses no I/O path. The I/O windows are closed
on paper in *I/O timing budgets*, from the database figures of the I/O cells and the assumed figures of the parts
and the board.
