=========================================
Fronthaul aggregation port: specification
=========================================

The port joins eight client ports into one trunk. A client port checks each uplink frame and stores it in its
ingress buffer. A fronthaul frame is then held for a fixed time and sent in trunk slots that depend on its arrival
alone. A backhaul frame moves to the queue manager, and a look-ahead scheduler places it only into a trunk gap that it
fits. Downlink frames from the trunk are checked, looked up by destination address and sent to their client port.

The core is silicon RTL. The prototype runs the same RTL at one tenth of silicon speed on one LFE5U-85F (CABGA554,
speed grade 7), with speed bridges to gigabit RGMII ports and to a 10 Gb/s LVDS trunk between two boards. Port lists,
word formats and registers are in *Fronthaul aggregation port: interface*. This document derives the figures and
states the rules behind them.


Rates and widths
================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Silicon
     - Prototype
   * - Core clock
     - 390.625 MHz, 2.56 ns
     - 39.0625 MHz, 25.6 ns
   * - Core word
     - 256 data bits and 14 control bits
     - same
   * - Trunk, one core word per cycle
     - 100 Gb/s
     - 10 Gb/s
   * - Client port
     - 10 Gb/s
     - 1 Gb/s (RGMII)
   * - Client word at the core
     - 32 data bits, 4 control bits and a word valid
     - same, 0.8 words per core cycle
   * - Register bus
     - core/4
     - core clock with ``reg_phase`` high one cycle in four

A client port carries 1 Gb/s × 25.6 ns = 25.6 bits per core cycle on the prototype, which is 3.2 bytes or 0.8 client
words. A frame of n bytes (64 to 1522, FCS included) takes ceil(n/32) core words, so a 1522-byte frame takes 48. On the
client wire it also needs 8 bytes of preamble and SFD and 12 bytes of gap, so one frame every (n + 20)/3.2 core cycles
is the most a port can deliver.

All delays below are in core cycles, which are the same count in silicon and on the prototype.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Frequency
     - Source
   * - ``core``
     - 39.0625 MHz
     - PLL A, 625 MHz / 16
   * - ``rgmii_tx``
     - 125 MHz
     - PLL A, 625 MHz / 5
   * - ``rgmii_rx0`` to ``rgmii_rx7``
     - 125 MHz
     - PHY receive clocks on clock-capable pins
   * - ``trunk_tx_eclk``, ``trunk_tx``
     - 300, 85.714 MHz
     - PLL B, 600 MHz / 2, then CLKDIVF divide by 3.5
   * - ``trunk_rx_eclk``, ``trunk_rx``
     - 300, 85.714 MHz
     - forwarded clock from the far board, then CLKDIVF divide by 3.5
   * - ``hram``, ``hram_clk90``
     - 100 MHz
     - PLL B, 600 MHz / 6, the second output 90 degrees late for the HyperRAM clock pin only
   * - ``usb``
     - 60 MHz
     - USB FIFO device clock on a clock-capable pin

Both PLLs take the 25 MHz board oscillator with no reference divider, so their phase detectors run at 25 MHz.

* PLL A feeds back from its 125 MHz output with a feedback divider of 5, which puts the VCO at 125 × 5 = 625 MHz. The
  core output divides by 16 (625/16 = 39.0625 MHz) and the RGMII transmit output by 5 (625/5 = 125 MHz). Feeding back
  from the core output instead would need a 1.5625 MHz phase detector (25/16), which is below the device's range.
* PLL B feeds back from its 300 MHz output with a feedback divider of 12 and runs its VCO at 600 MHz. It gives
  600/2 = 300 MHz for the trunk transmit edge clock and 600/6 = 100 MHz twice for the HyperRAM.
* The oscillator pin drives the dedicated input of PLL B and reaches PLL A over fabric routing, which keeps a primary
  clock free.
* The fifteen clocks take fifteen of the device's sixteen primary clock networks. The sixteenth carries the core
  reset (a DCCA in ``fap_clocks``), which loads about 18,000 flops over the whole device and would otherwise take
  fabric routing to every tile with a core flop.
* CLKDIVF divides each 300 MHz edge clock by 3.5 to 85.714 MHz. The trunk serializes 7 bits per lane per fabric cycle
  on both edges of the edge clock (7 × 85.714 = 600 Mb/s per lane).

The oscillators of the two boards are assumed to be within 100 ppm of nominal each, so the two cores differ by at most
200 ppm. The PHY clocks are taken to be within 100 ppm of nominal.

Clock gates
-----------

Units with long idle times stop their clock: each client port receive, each client transmitter, the queue manager,
and trace capture on its core side and on its HyperRAM side, 19 gates in all. Each unit holds its own
``fap_clock_gate`` and derives the enable from its own state and inputs. The register port, the counter banks, the ECC
injection register and ``qm_accept`` stay on the parent clock, so registers answer and counters count while the unit
is stopped. In silicon the cell is an integrated clock gate. On the prototype it passes the parent clock, and its
output ``clock_on`` is the clock enable of every gated flop and memory port.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 22 8 8 62

   * - Gate
     - Clock
     - Count
     - The clock runs while
   * - client port receive
     - core
     - 8
     - the port is enabled, a frame is in reception, the ingress buffer holds a frame, or a frame's last word,
       completion strobe, counter event or descriptor head is still in the pipeline
   * - client transmit
     - core
     - 8
     - a word arrives from the downlink reader, a word is held, or lanes, preamble or gap are still going out
   * - queue manager
     - core
     - 1
     - the free list is being built, a word arrives from the uplink or is being stored, a queue, head or ring holds a
       frame, a commit is being read out (a midhaul frame until its last word has had its slot), a head or next
       midhaul frame is prefetched, freed cells are spliced, or a drop is being reported
   * - trace capture, core side
     - core
     - 1
     - capture is enabled or starting, a source slot is full, or a loss count waits
   * - trace capture, HyperRAM side
     - hram
     - 1
     - an entry waits in the crossing or the entry stage, the record FIFO holds records, a burst has not popped its
       last record, or a flush is due

Every enable is an OR of the unit's own flops and of the input that brings it work (``qm_wr_valid``, ``word_load``,
the crossing's read valid, the port enable bit). The gate cell latches the enable while the clock is low, so an enable
that rises in cycle t clocks the edge that ends t, and the word that raised it is taken in the cycle it arrives. The
wake-up latency is therefore zero cycles and no gate needs a lead. An enable falls only when the unit has no frame,
word or pending event left, so no memory port would be enabled. A few flops would still move with the clock running,
for example the receive MAC's copy of the last byte count, which follows idle words, but each is rewritten before it
is next used. The testbench checks in every cycle of every case that a unit's gated flops hold and its memory ports
stay idle while its gate is closed.

These rules keep every frame that the specification keeps:

* A port enable write sets the enable bit on the register port, and the gate opens from the next cycle. Enable is
  sampled at each start word (see Mode changes), so the first start word after the write finds the clock running.
* A disabled port keeps its clock until the frame in reception has ended and its last stored frame has left the
  ingress buffer, so disabling drops only the frames that start after it.
* A start word on a stopped, disabled port is counted in DISABLED from the input word alone. That frame is dropped
  with or without the gate.
* ``qm_accept`` is computed on the parent clock, so a cap written while the queue manager is stopped reaches the
  uplink at once.
* The head age scan stops with the queue manager. It matters only while a head is queued, and then the clock runs.

In the queue manager each queue's class and idle flags (``queue_midhaul``, ``queue_idle``) and the backhaul floor
behind ``qm_accept`` are also clocked by the parent clock. A stopped queue therefore takes its port's new class and
reports itself idle to the class rule without waking the unit. The midhaul state is gated with the rest: the second
head buffer bank, the bank and next-frame flags, the read-out registers of the open midhaul frame and the yield flag.
The yield flag holds its last value while the gate is closed, which is harmless because ``qh_young`` is masked by
the head valid and the flag is written again in the cycle the gate opens.

The uplink, the trunk receive unit apart from its client transmitters, the speed bridges and the host bridge are not
gated. The uplink drives ``trunk_tx_word`` in every cycle, and the trunk receive unit checks and looks up every trunk
word that arrives.


Uplink
======

Reference points
----------------

* The ingress stamp s of a frame is the core cycle in which the client word holding frame byte 0 (the first byte
  after the SFD) is accepted at the core side of the RGMII bridge.
* The arrival a is the core cycle in which the client word that ends the frame is accepted. That is the word holding
  the terminate character. When the last byte sits in lane 3, the terminate is in the next word, and a is that word's
  cycle.
* The client port checks the FCS in cycle a and raises ``cmpl_valid`` for one cycle in a + 1 for a good frame.
* The egress of a frame is the core cycle in which its last word is on ``trunk_tx_word``, the registered trunk
  transmit output of the uplink.

Requirement 2 is measured from s to egress. For a 1522-byte frame the words holding byte 0 and byte 1521 are 380 client
words apart, and byte 1521 sits in lane 1, so its word also holds the terminate. The PHY delivers one client word
every 32 ns, so the nominal interval is 380 × 32 ns = 12,160 ns = 475.0 core cycles. Both ends are quantized to core
cycles by the crossing, and over the frame the PHY clock can drift by 200 ppm (2.4 ns). Through the bridge as built,
a − s is 474 or 475 for a 1522-byte frame. The budget below keeps 476 as its worst case. The store-and-forward term of
the bound, 475.6 cycles, is the whole frame at the client rate (380.5 words), which is a different quantity.

Hold
----

The reference design holds fronthaul for the transmission time of one maximum frame on the transport interface plus a
fixed processing time, 122 ns plus 20 ns, and rounds that delay to 144 ns elsewhere (*A Reconfigurable Architecture
for Packet Based 5G Transport Networks*, section IV and Table I). At 2.56 ns per silicon cycle these are:

* T = 1522 × 8 bits / 100 Gb/s = 121.76 ns = 47.56 cycles,
* 20 ns = 7.81 cycles,
* T + 20 ns = 141.76 ns, about 142 ns = 55.47 cycles,
* 144 ns = 56.25 cycles.

We hold for HOLD = 52 cycles (``fap_pkg::HOLD_CYCLES``), which is 133.12 ns in silicon and 1.331 µs on the
prototype. An uncontended fronthaul frame with arrival a puts its first word on the trunk in cycle a + 52. The read
from the ingress buffer, the ECC correction, the hold-line memory and the trunk output register all sit inside these
52 cycles, and nothing is added on top.

The 52 cycles are made of:

* 48 cycles, one maximum frame at trunk rate,
* 1 cycle for the idle word that follows a backhaul frame,
* 2 cycles of commit lead (see Backhaul placement),
* 1 cycle of knowledge delay, because the scheduler sees a completion one cycle after its strobe.

Note that 52 cycles (133 ns) is below both the reference's 142 ns and its 144 ns. The external figure that governs is the
delay bound of requirement 2, and that bound does not leave room for more, as the next section shows. The hold still
covers a maximum frame, its idle word and the look-ahead that the scheduler needs.

The fronthaul path is timed from each word's trunk slot u. The strobe of the frame comes in c = a + 1, and the first
word of an uncontended frame takes slot u = c + 51. For each word:

.. list-table:: Fronthaul word pipeline
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - u − 41
     - the calendar's read cursor decides the read
   * - u − 40
     - ingress buffer read
   * - u − 39
     - read mux selects the port's word
   * - u − 38
     - ECC correction, control fields rebuilt from the descriptor
   * - u − 37
     - hold-line write
   * - u − 3
     - hold-line read
   * - u − 1
     - ECC correction of the hold-line word
   * - u
     - word on ``trunk_tx_word``

The cycles from the read to the slot (40) are the uplink's READ_LEAD. The hold line is a 512-word circular memory whose
read address trails its write address by 34.

Delay bound
-----------

Requirement 2 takes store-and-forward of a 1522-byte frame at the client rate, one trunk frame time per fronthaul
client and 142 ns. In core cycles:

* store-and-forward: 1522 × 8 bits / 10 Gb/s = 1217.6 ns = 475.6 cycles,
* one trunk frame time: 121.76 ns = 47.56 cycles per fronthaul client,
* fixed part: 142 ns = 55.47 cycles.

Bound(F) = 475.6 + 47.56 F + 55.47 cycles for F fronthaul clients. With F = 4 that is 721.3 cycles, 1846.6 ns in
silicon and 18.47 µs on the prototype.

Our worst case for a 1522-byte frame is 476 cycles of reception, the hold, one 48-word frame of each other fronthaul
port ahead of it, and 47 cycles from its first word to its last:

    worst(F) = 476 + 52 + 48 (F − 1) + 47 cycles

.. list-table:: Delay of a 1522-byte fronthaul frame from stamp to egress, core cycles
   :header-rows: 1

   * - F
     - Bound
     - Worst case
     - Margin
   * - 1
     - 578.66
     - 575
     - 3.66
   * - 2
     - 626.22
     - 623
     - 3.22
   * - 3
     - 673.78
     - 671
     - 2.78
   * - 4
     - 721.34
     - 719
     - 2.34
   * - 5
     - 768.91
     - 767
     - 1.91
   * - 6
     - 816.47
     - 815
     - 1.47
   * - 7
     - 864.03
     - 863
     - 1.03
   * - 8
     - 911.59
     - 911
     - 0.59

Each client costs 48 trunk words against 47.56 in the bound, so the margin shrinks by 0.44 cycle per client and F = 8
sets the hold. With F = 8 the fixed terms are 476 + 47 + 7 × 48 = 859 cycles, which leaves 911.59 − 859 = 52.59
cycles, so the hold can be at most 52. A shorter frame is received sooner and has fewer words, so the 1522-byte frame
is the worst case for any F.

The contention term rests on this argument. Fronthaul frames are served in arrival order, one trunk word per cycle.
Take a frame X of port p with arrival a, and let a0 be the arrival of the first frame of the unbroken fronthaul run in
which X is sent. The trunk carries fronthaul without a break from a0 + 52, so X starts
D = W − (a − a0) cycles after a + 52, where W counts the words of the frames sent before X. These frames all
arrived in [a0, a]. A port other than p can have one frame received mostly before a0, which adds up to 48 words, and
its further words arrive at 0.113 words per cycle at most (65-byte frames, 3 words every 26.56 cycles). Port p adds
nothing unless a − a0 exceeds the reception of X (at least 474 cycles), and then at most 48 + 0.113 (a − a0 − 474)
words, which is less than 0.113 (a − a0). Hence

    D ≤ 48 (F − 1) + (0.113 F − 1)(a − a0) ≤ 48 (F − 1),

because 0.113 F ≤ 0.904 < 1. Crossing jitter can bring two arrivals of a port up to two cycles closer, which raises
the rate of seven other ports to at most 7 × 3/24.56 = 0.86 words per cycle, still below 1.
The bound is reached when all F ports complete a 1522-byte frame in the same cycle and X has the highest port number.

Requirement 1 is read per frame. For identical fronthaul input (the same s and a for each frame), each fronthaul frame
leaves in the same cycle with backhaul idle and with backhaul saturated, because no backhaul decision can move a
fronthaul slot. Across frames the delay varies with frame length and with contention between fronthaul ports.

Fronthaul placement
-------------------

* Fronthaul frames are placed oldest first by arrival a, ties to the lower port number.
* Frames abut on the trunk with no idle word. The first slot of a frame is max(a + 52, end of the previous fronthaul
  frame), and a frame of w words takes w consecutive slots.
* The calendar takes each frame from its completion strobe, and strobes come in arrival order. The strobes of one
  cycle wait in a staging register per port and enter the calendar's descriptor queue one per cycle, oldest first and
  lower port first. The read cursor takes the frames in queue order, and the k-th fronthaul slot carries the k-th
  fronthaul word, so no slot number is stored with a frame.

Fronthaul alone loads the trunk at most 90.4%. The worst size is 65 bytes, which needs 3 words every
(65 + 20)/3.2 = 26.56 cycles on each port, and 8 × 3/26.56 = 0.904. A 64-byte frame needs only 2 words (61%).

Backhaul placement
------------------

A fronthaul frame whose strobe comes in cycle c lands no earlier than slot c + 51. The scheduler decides in cycle t
with the gap that it measured in cycle t − 1 over the 49 slots t + 2 to t + 50. The last of these is the horizon slot
of cycle t − 1, whose count already includes the strobes of t − 1, and a strobe in t or later lands at t + 51 or
later, so the gap is complete when it is used. A backhaul frame of w ≤ 48 words and its idle word need w + 1 ≤ 49 free
slots, so the first word must land in t + 2. This is the commit lead of 2 cycles (``fap_pkg::COMMIT_LEAD``).

* The decision and the commit are in cycle t. ``qm_commit`` is combinational in the decision cycle.
* The queue manager keeps words 0 and 1 of every head in a prefetched head buffer. It puts word 0 on ``qm_rd_word`` in
  t + 1, and the uplink registers it onto ``trunk_tx_word`` in t + 2. Word i is on the trunk in t + 2 + i.
* A committed backhaul frame is sent whole, followed by one idle word.
* After a commit of w words the next commit is allowed in t + w + 1, so its first word lands in t + w + 3, right
  after the idle word. Back-to-back backhaul frames leave no dead cycle, and the lead is paid once per gap.
* The queue manager moves the committed queue's next frame into the head in the cycle after the commit, and the
  scheduler registers the heads, so the new head is seen from t + 2. Its first two words are read in t + w − 1 and
  t + w, in time for a commit in t + w + 1.
* Pick rule: among the queue heads with w + 1 ≤ gap, the oldest by enqueue order. The enqueue order (``qh_order``)
  is an 11-bit count of the frames stored in the queue manager, taken when the frame's last word is written. Fewer
  than 1,024 frames are ever stored, so the sign of the 11-bit difference of two order numbers gives their order, and
  two heads never carry the same number.

A backhaul frame of L bytes costs ceil(L/32) + 1 trunk cycles. Backhaul at half of an empty trunk in 64-byte frames
is 5 Gb/s / (84 × 8 bits) = 7.44 M frames/s at 3 cycles each, 57% of the 39.06 M cycles/s.

Backhaul without drops
----------------------

Requirement 3 asks that no backhaul frame be dropped while backhaul offers less than half of the trunk capacity that
fronthaul leaves free. Gap-fit places a frame of w words only into a gap of at least w + 1 slots. A fronthaul pattern
with short gaps therefore caps the backhaul frame length whatever the load.

For F ports of n-byte fronthaul frames at line rate, evenly staggered, the arrival spacing is (n + 20)/(3.2 F)
cycles. Crossing jitter can move two neighbouring arrivals by up to two cycles against each other, so the integer
spacing can be one cycle shorter or longer than its nominal values. Each gap is the spacing minus the frame's words.

.. list-table:: Largest backhaul frame under staggered fronthaul
   :header-rows: 1

   * - Pattern
     - Spacing
     - Gaps (nominal)
     - Fits every gap
     - Fits some gaps
     - Never fits
   * - 4 × 512 bytes
     - 41.56
     - 24 to 27 (25, 26)
     - up to 23 words (736 bytes)
     - 24 to 26 words (737 to 832 bytes)
     - 27 words and more (833 bytes and more)
   * - 7 × 1522 bytes
     - 68.84
     - 19 to 22 (20, 21)
     - up to 18 words (576 bytes)
     - 19 to 21 words (577 to 672 bytes)
     - 22 words and more (673 bytes and more)
   * - 8 × 1522 bytes
     - 60.23
     - 11 to 14 (12, 13)
     - up to 10 words (320 bytes)
     - 11 to 13 words (321 to 416 bytes)
     - 14 words and more (417 bytes and more)

The four-port pattern leaves 61.5% of the trunk free (4 × 16/166.25 = 38.5% is fronthaul), so requirement 3 covers
backhaul up to 30.8% of the trunk. Frames up to 736 bytes fit every gap, and each gap of at least 24 slots carries at
least one of them, which is 55% of the trunk. The eight-port pattern leaves no backhaul port on the board, so
requirement 3 cannot be violated by it, and the seven-port pattern is the real case with long fronthaul frames.

No scheduler that sends whole frames only into gaps they fit can meet requirement 3 for backhaul frames longer than
the "fits every gap" column under these patterns. A backhaul frame that has found no gap within BACKHAUL_SPLIT_WAIT
cycles of its enqueue is therefore sent split, its words in the free slots around fronthaul (see Split backhaul).
Two rules keep a queue that still cannot drain from hurting other ports:

* Each queue has a cap (CAP_q, 768 words or 24 KB at reset). The buffer is kept in cells of two words, so a frame of
  w words takes 2 × ceil(w/2) of them. The read mux starts a backhaul transfer for port p only while ``qm_accept[p]``
  shows room for a 48-word frame under the cap and in the shared buffer. A queue that cannot drain therefore holds
  its later frames back in its own ingress buffer, where they are dropped and counted in BUFFER_FULL, and the other
  queues keep their room. A frame that still finds no room at its first word, which happens only after a write lowers
  a cap, is dropped whole and counted with reason CAP (0) or FULL (1).
* A frame that has been the head of its queue for the head age limit (AGE_LIMIT, 39,063 cycles or 1 ms at reset)
  without a commit is discarded and counted as unplaceable (reason 2), so the frames behind it keep moving. A head
  becomes stale between AGE_LIMIT and AGE_LIMIT + 8 cycles after it became the head, because one head is checked per
  cycle.

.. list-table:: Requirement 3 under the staggered patterns
   :header-rows: 1

   * - Pattern
     - Backhaul
     - Drops on the long-frame port
     - Drops on other ports
   * - 4 × 512-byte fronthaul (r3_512)
     - ten 1000-byte frames on port 4, 64 to 736-byte frames on ports 5 to 7 at 0.3 of line rate
     - 9 of 10 dropped as unplaceable
     - none; 121 backhaul frames delivered
   * - 7 × 1522-byte fronthaul (r3_1522)
     - eight 1000-byte frames on port 7
     - 8 of 8 dropped as unplaceable
     - no other backhaul port

These are the figures of whole-frame gap-fit alone, from the cases r3_512 and r3_1522 (see Verification) on the
RTL of release 1.0 (run record ``runs/30-release.md``), and release 2.0 gave the same. With BACKHAUL_SPLIT_WAIT at
0 the design still makes these decisions. Each of the 121 backhaul commits of r3_512, the one 1000-byte frame that was placed among
them, matched the pick of the reference model.

Memory words and ECC
--------------------

A buffer word is 288 bits. The low 270 bits are the core word with its check field at zero, and two 9-bit check
fields follow.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [269:0]
     - core word (check field [269:266] zero)
   * - [278:270]
     - check bits of code 0, protecting word bits [134:0]
   * - [287:279]
     - check bits of code 1, protecting word bits [269:135]

Each code is a (144,135) Hsiao SECDED code with odd-weight columns, generated by ``scripts/gen_ecc.py`` into
``fap_ecc_pkg``. Words are encoded on write and checked on read.

* A single-bit error in either half, data or check bit, is corrected and counted in the memory's corrected counter.
  The counters count words, so a word with one corrected error in each half counts once.
* A double-bit error in a half is counted in the memory's uncorrectable counter. The word is passed on as read and
  keeps its slot. A fronthaul frame then leaves with the err bit set on its last word, and the far trunk receiver
  drops it and counts it as an error. A backhaul frame that meets the error in its ingress buffer reaches the queue
  manager with err set on its last word and is dropped there whole (reason UNCORRECTABLE). One that meets it in the
  queue manager's buffer leaves on the trunk with err set.
* The read mux sets kind, sof, eof and last of each word from the frame's descriptor, not from the stored word, so a
  double error can change neither a frame's length nor its slots.
* The hold-line word gets its check bits from the ingress read's syndrome and the change of the control fields,
  which the linear code allows, so the uplink needs no second encoder.
* The queue manager's two copies of its buffer take the same coded word, injected flips included. Each read port
  has its own corrector, and a word read through either port counts. When both ports count in one cycle, the
  second event is carried into the next cycle, so no count is lost.

Tables
~~~~~~

Every table that is an SRAM macro in silicon carries a code of its own. ``fap_mem_sdp`` builds a memory of 4,096 bits or less from flops in silicon, because
a macro that small is mostly periphery, and such memories carry no code, like the registers around them. The
prototype map lists the form of each memory.

.. list-table:: Table codes
   :header-rows: 1
   :widths: 24 18 58

   * - Memory
     - Code
     - Uncorrectable entry
   * - Descriptor queue of a client port
     - (72,64) over a stored descriptor
     - Backhaul port: the frame is dropped and counted in DESC_UNCORRECTABLE. Fronthaul port: the frame is sent,
       because the uplink reads it from its calendar copy and uses the head only to pop it.
   * - Links of the queue manager, both copies
     - (15,10) per link
     - rebuild of the queue manager
   * - Descriptor rings of the queue manager
     - (72,64) per entry
     - rebuild of the queue manager
   * - Enqueue cycles of the queue manager, beside the rings
     - (72,64) shortened to the 20 stored bits
     - The head is due at once (Split backhaul). No rebuild is started, because a split frame is always legal.
   * - Calendar queue of the uplink
     - (72,64) over the entry, and a second (72,64) over a copy of port, first word and words
     - The frame keeps its slots and leaves with err set, read with port, first word and words from the copy.
   * - Destination CAM slices
     - even parity per byte
     - The lookup is a miss and its slice words are rewritten in both copies.

The two small codes are Hsiao codes from ``scripts/gen_ecc.py`` like the buffer code. A single error is corrected on
the read and counted. It is not written back, so a stored error is counted again at every read of that entry.

The calendar queue holds a fronthaul frame from its completion to its first read, when its slots are already
booked and the slot map counts its words. Dropping it would leave those slots for the next frame to fill early, so it
is sent as booked. Port, first word and words are what keep the slots, the ingress read and the client port's
pop in step, and the copy holds them under a code of its own. With at most two flipped bits in the 70-bit word, at
least one of the two parts still gives them. The last byte count and the stamp come only from the entry, so the frame
leaves with err set and the far receiver drops it. The copy costs a second EBR, 35 bits of which are unused.

The destination CAM keeps no code that corrects, because every slice word can be rebuilt from the CAM's record of
each entry, which is flops in silicon. A lookup that meets bad parity is treated as a miss, and the repair and its
bound are given with the trunk receive registers. The update engine keeps no mirror of the slices, because it
rebuilds every word it writes from that record.

A descriptor or ring entry that fails can only be dropped, because its fields cannot be trusted. A link that fails
is worse, because the free list and a queued frame can share it, and following it could hand a cell to two frames or
lose cells for good. The queue manager therefore rebuilds:

* In the cycle after the failing read it withdraws every head from ``qh_valid``, lowers ``qm_accept`` and stops
  storing. A frame being stored is dropped at its last word, and a frame offered at its first word is refused, both
  with reason UNCORRECTABLE.
* A frame on the trunk keeps its slots. If the failing link was read for its read-out, its later words may come
  from wrong cells, so it leaves with err set on its last word. A head whose read-out link failed is marked so that
  a commit that still arrives sends it with err set.
* Once the commit that the scheduler may still send, every read, splice and discard in flight have ended, every
  queued frame is dropped with reason UNCORRECTABLE, one report every other cycle, at most 528 frames.
* All queues are emptied and the free list is built again in 1,024 cycles, after which STATUS.ready returns and
  ``qm_accept`` follows.

A rebuild of a full buffer takes at most 1,056 + 1,024 cycles plus the frame on the trunk (54 µs on the prototype).
Cells are never shared or lost, because no link read before the rebuild survives it. We accept losing up to 64 KB of
backhaul for a double error in a link, which needs two upsets in one 15-bit link before it is read.

Error injection
~~~~~~~~~~~~~~~

Each ECC memory has an injection register, so that a testbench can show correction and detection through registers
alone. A write arms one or two bit flips at two of eight positions and names a word position P (bits 17:12). The
register reads as armed until the flips are taken.

* Buffers (``ECC_INJECT`` of the client port, the queue manager and the trunk receive unit, ``HOLD_INJECT`` of the
  uplink): the flips go into word P of the next frame written that has more than P words, after its check bits.
  The count restarts at every first word.
* Descriptor queue (``DESC_INJECT``) and rings (``RING_INJECT``): the flips go into the entry written after P
  others. Bit 2 of ``RING_INJECT`` puts them into the entry's enqueue cycle instead.
* Calendar queue (``CAL_INJECT`` of the uplink): the flips go into the entry written after P others.
* Destination CAM (``TABLE_INJECT`` of the trunk receive unit): the flips go into the slice words read by the lookup
  after P others, and the stored words are not changed.
* Links (``LINK_INJECT``): the flips go into the link read after P others of the copy that bit 2 names, and the
  stored link is not changed. The read-out copy and the head fetch copy count as one, and the read-out port takes the
  flips when both read in one cycle. A link written while a frame is freed is read again only after the free list has
  turned over, about 1,024 cells later, which no testbench case reaches in a quiet period.

Eight stored bits can be flipped in each memory, which keeps the cost to eight XOR gates on the write or read data.

.. list-table:: Injection positions of the buffers
   :header-rows: 1

   * - Position
     - Memory bit
     - Content
   * - 0
     - 0
     - data bit 0, code 0
   * - 1
     - 134
     - data bit 134, code 0
   * - 2
     - 270
     - check bit 0 of code 0
   * - 3
     - 278
     - check bit 8 of code 0
   * - 4
     - 135
     - data bit 135, code 1
   * - 5
     - 265
     - err, code 1
   * - 6
     - 279
     - check bit 0 of code 1
   * - 7
     - 287
     - check bit 8 of code 1

In a buffer, two positions of one code (0 to 3, or 4 to 7) make the word uncorrectable, and one position in each code
gives two corrected halves. A table has one code, so any two different positions make its entry uncorrectable. Their
positions are listed with the registers. The same position twice is a single flip everywhere. A frame that takes the
flips and is later dropped for another reason, such as a bad FCS, is never read, and no counter moves. An error
injected into an ingress buffer never reaches the hold line's counters, because the hold-line check bits are derived
from that read.

Descriptors
-----------

A frame's facts travel in its descriptor (``fap_desc_t``: address, words, bytes, class, stamp and arrival), never in
its data words. The client port hands it on with the completion strobe and at the head of its descriptor FIFO.

The descriptor memory of a client port is one 512 × 36 memory, and a stored descriptor takes two entries (72 bits), so
it holds 256 descriptors, one per two-word frame that fits the 512-word buffer. The stored form keeps only what cannot
be recomputed, 64 bits, and a (72,64) code fills the rest. Entry 2i holds bits [35:0] of code word i and entry
2i + 1 bits [71:36]. A descriptor that finds the queue empty and the head free goes straight to the head and is not
stored.

.. list-table:: Stored ingress descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - stamp
     - s
   * - [43:32]
     - offset
     - a − s (arrival = stamp + offset)
   * - [52:44]
     - addr
     - first word in the ingress buffer
   * - [63:53]
     - bytes
     - frame length, 64 to 1522 (words = ceil(bytes/32))
   * - [71:64]
     - check
     - check bits of the (72,64) code

The class is the port's, because a class write is refused unless the buffer is empty. The offset field holds up to
4,095 cycles, and the client port ends a frame that takes longer as a client error, so the field cannot overflow. A
1522-byte frame takes 476 cycles. The port frees buffer words up to the last word read for a popped frame, not by the
head's length, so a corrupted length cannot move the free pointer. The words of a backhaul frame whose descriptor was
dropped are freed with the next frame of the port that is read, or once no descriptor is left, when the free pointer
takes the commit pointer.

The queue manager stores data in 1,024 cells of two words. A frame takes its cells from the head of a linked free list,
and the link memory is kept twice, so that allocation and read-out each have a read port. The buffer and the read-out
links are kept once more for the head fetch port (see Midhaul, Queue manager). Each queued frame has a
64-bit ring entry (first and last cell, words, enqueue order, stamp bits 26:0), 64 entries per queue in one memory.
The upper stamp bits are taken from the current cycle when the frame becomes the head, which is exact for frames
younger than 2^27 cycles (3.4 s). The head and the frame behind it are kept in registers for each queue. The memories
are listed in *Fronthaul aggregation port: prototype map*.


Midhaul
=======

A port set to midhaul (class 1) accepts any frame, as a backhaul port does, and its frames go through the queue
manager. Midhaul sits between the other two classes. Fronthaul keeps every slot that its calendar gives it, exactly
as without midhaul, and midhaul is served ahead of backhaul. Midhaul frames are often full-size IP packets, and a
frame longer than the gaps that staggered fronthaul leaves could never be placed whole (four ports of 512-byte
frames leave 24 to 27 slots), so a midhaul frame is cut by fronthaul slots on the trunk and resumed in the next free
slot. Backhaul keeps whole-frame gap-fit. With no port set to midhaul every rule of this section is idle and the
port behaves as described above.

Read mux
--------

Fronthaul reads come first, at the cycles of the calendar. The other transfers to the queue manager go one at a
time in the cycles that fronthaul leaves, as before, and a transfer that has started is never cut.

* When no transfer is under way, the oldest eligible midhaul head is started, oldest by arrival a of its
  descriptor, ties to the lower port. The order is taken from the low 20 bits of a, which is exact for heads that
  arrived within 2^19 cycles (13.4 ms) of each other. A backhaul head is started, round robin as before, only when no midhaul head
  is eligible and no midhaul port is within the three cycles after its last pop, so a backhaul transfer never slips
  in between two frames of one midhaul port.
* A head is eligible when its port's descriptor FIFO shows it, its class is not fronthaul and ``qm_accept`` shows
  room for it (see Queue manager below).
* The next transfer starts in the cycle after the last word of the one before is read, with no read cycle lost
  between them, when a head of another port is eligible. A port whose frame was just read is eligible again three
  cycles after its last word read, because its descriptor FIFO shows the next head two cycles after the pop.

A midhaul frame therefore waits in the read mux behind at most one backhaul transfer, the midhaul frames that
arrived before it and the fronthaul reads.

Queue manager
-------------

Each queue carries the class of its port (``port_midhaul`` from the client ports). Midhaul and backhaul share the
1,024 cells of the buffer, the descriptor rings, the enqueue order and the caps CAP_q. While at least one port is
set to midhaul, the buffer keeps a midhaul reserve of MIDHAUL_RESERVE words (512 at reset):

* ``qm_accept[p]`` of a backhaul port also needs free words at least MIDHAUL_RESERVE less the words allocated to
  midhaul queues, above the usual margin of 112 words. A midhaul port needs only the usual margin.
* So a backhaul flood can neither drop a midhaul frame nor hold its transfer back, as long as the midhaul backlog
  stays inside the reserve. The reserve is made of free cells, so backhaul frames queued before a port was set to
  midhaul leave it short until they have gone.

The heads change in three ways.

* Prefetch order. Words 0 and 1 of the heads are read through a head fetch port of their own, a second copy of the
  buffer and of the read-out links that takes every write, so a head is read in while a frame streams out on the
  read-out port. The fetch port serves the backhaul commit sequence first (the new head's two words), as before. Of
  the frames that wait for their words 0 and 1, midhaul frames go ahead of every backhaul head, oldest first by their
  own enqueue order, so a run of back-to-back backhaul commits cannot keep a midhaul head from becoming eligible. A
  midhaul queue offers its head or, once the head is in, the frame behind it, which is read into a second head buffer
  bank and moves up ready. A frame that moves up while it is being read takes that bank with it. A midhaul queue
  reads its descriptor ring in the commit cycle, so the frame after the next one reaches the next register as the
  next one moves into the head, and frames of one queue follow each other as those of several do. The read-ahead picks
  a frame in the cycle after its descriptor reaches the head or the frame behind it, or in the cycle that reads word
  1 of the frame before, reads word 0 and word 1 in the next two cycles, and offers a midhaul head from the cycle
  after its word 1 is read. A backhaul head is read only in cycles that the read-out port leaves free, which keeps the
  timing of release 1.0, unless a midhaul frame waits, and then the read under way ends at once. So a midhaul frame
  stored at least 4 + k + 6 cycles before the first cycle that allows its commit is valid in that cycle: 4 cycles
  take its descriptor into the head, k counts the other queues whose ring reads may come first (at most 7), and the
  6 are a read under way for another frame (2), the pick, the two words and the cycle in which the scheduler sees the
  head. Two things can still cost slots. The frame behind a committed frame of its own queue shows as a head only
  from the second cycle after the commit, so after a 2-word frame of the same queue one slot is lost. A backhaul
  commit's own two fetch reads can hold a midhaul read back by two cycles. The delay bound keeps its 8 slots for each
  frame of the burst, which covers both.
* Hold flag. ``qh_held[q]`` is high while head q is a midhaul head whose words 0 and 1 are still being read and
  whose ``qh_young`` is low. In the cycle after a midhaul commit the committed head still fills the head registers
  and is masked from ``qh_valid``, so ``qh_held[q]`` is then high when the frame behind it is stored and not young,
  or is still in the descriptor ring. The scheduler commits no backhaul frame while a bit is high (see Scheduler).
* Yield flag. ``qh_young[q]`` is high while head q is a midhaul head whose stamp is fewer than MIDHAUL_YIELD cycles
  old (128 at reset). It is registered, so the scheduler sees the age of the cycle before.
* Age limit. A midhaul head that is still uncommitted MIDHAUL_AGE_LIMIT cycles after it became the head
  (39,063 at reset, 1 ms) is discarded in the same way as a stale backhaul head and reported with reason 2. For a
  midhaul queue reason 2 means a late head, and with every client at most at its line rate it does not happen.

A committed midhaul frame is read out word by word on the read-out port as the scheduler places it (see the next
section). ``queue_idle[p]`` is high while queue p holds no frame, stores none and reads
none out, registered. The client port takes it into its class rule.

Scheduler
---------

The scheduler keeps at most one non-fronthaul frame open on the trunk. A commit in cycle t is allowed when no
backhaul frame or its idle word and no midhaul word still waits for a slot at t + 2 or later.

* When a commit is allowed and at least one midhaul head is valid, the oldest valid midhaul head by enqueue order
  is committed, unless the yield below applies. It needs no gap.
* Yield. When the oldest valid midhaul head has ``qh_young`` set, a backhaul head fits the gap and no bit of
  ``qh_held`` was high in the cycle before, that backhaul head is committed instead, by the rule of Backhaul
  placement.
* While the oldest valid midhaul head has ``qh_young`` set and slot t + 2 is a fronthaul slot (the gap is zero),
  nothing is committed. The head's first word would wait for the next free slot in any case, and a commit during a
  fronthaul burst would take the following gap before a backhaul head could be fitted to it, so the yield would
  never apply. The deferred head takes the same slots when it is committed at the start of the gap.
* When no midhaul head is valid, backhaul is committed by the rule of Backhaul placement, with its idle word after
  it, unless a bit of ``qh_held`` was high in the cycle before. A backhaul frame let into the cycles in which an old
  midhaul head is read in would delay that head by a whole frame after its yield had run out.

The words of a midhaul frame committed in cycle t take every free slot from t + 2 on, in order. A free slot is one
that the calendar does not give to fronthaul and that is not the forced idle slot below. The slot map already holds
the fronthaul slots 49 cycles ahead, so the scheduler tells the queue manager in each cycle c which of the slots
c + 1 to c + 3 carry the open frame's words (``qm_mh_slot``), and the queue manager puts word j on ``qm_rd_word`` in
the cycle before its slot. A midhaul frame has no idle word after it. The next midhaul commit may take the free slot
right after its last word, so midhaul frames abut each other and fronthaul, and fronthaul and midhaul together load
the trunk at most 90.4%, as fronthaul alone did. A backhaul frame after a midhaul frame starts at t + 2 as usual,
because its gap is measured from t + 2 and every midhaul word then sits at t + 1 or earlier.

Idle words are needed by the far receiver's rate matching (see Trunk link, Rate matching), and midhaul alone could
fill every free slot. No midhaul word leaves on ``trunk_tx_word`` 1,024 or more cycles after the last idle word. The
first free slot 1,024 cycles after it, or later if fronthaul holds that slot, is left idle, and at most one such slot
is pending at a time. A slot is forced only where a kind 3 word would take it, and once forced no frame takes it.
Backhaul frames carry their own idle word, and the count restarts at it, so a whole backhaul frame may start at or
after 1,024 cycles, and a midhaul or split frame committed right after a backhaul frame never gets a forced idle
slot next to that frame's idle word.

The uplink sends a midhaul word with kind 3 (``KIND_MIDHAUL``). Its sof, eof, last and err bits follow the frame as
for backhaul. A fronthaul frame may start while a midhaul frame is open. It never starts inside a backhaul frame.

A midhaul frame leaves a trace record at its last word with class 1, as other frames do. Its decision field holds
the number of fronthaul frames that started while it was open, saturating at 63. The uplink counts midhaul frames
sent (MH_FRAMES), the fronthaul frames that cut one (MH_CUTS), the backhaul commits that a yield let ahead of a valid
midhaul head (YIELDS) and the idle words forced (FORCED_IDLE). A midhaul frame whose stamp-to-egress delay exceeds
MIDHAUL_BOUND (1,890 at reset, the target below for four fronthaul and two midhaul clients) counts in MH_LATE_p of
its port.

Trunk format
------------

The kind field of a block now has four data codes: 0 idle, 1 data, 2 fill and 3 midhaul data. The marker block is
found by its position in the period, so it needs no kind, and a block that passes its check code is never rejected
for its kind (see Trunk link, Training). Kind 1 frames are never cut. Kind 3 words of one frame may have kind 1
frames and idle words between them, and at most one kind 3 frame is open at a time.

The transmit bridge tracks the open kind 1 frame and the open kind 3 frame. When its core side is reset or its FIFO
is flushed with a frame open, it closes each open frame with a stomp of its own kind (eof, last 31 and err set):
first the kind 1 frame, then the kind 3 frame.

Receive
-------

The trunk receive unit keeps two frame contexts, one for kind 1 frames and one for the kind 3 frame. Each word goes
to the context of its kind, so a midhaul frame is suspended while fronthaul frames pass and resumed at its next
kind 3 word. The midhaul context keeps the frame's FCS state, its length, its destination port from the lookup of
its first word, its error flag and its page state (first and current page, word in page, pages charged). The checks
and the order of drop reasons are those of the frame path in the trunk receive registers, per context.

.. list-table:: Midhaul outcomes at the receiver
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome
   * - Kind 3 start word while a midhaul frame is open or suspended
     - The open frame is dropped, its pages are returned and it counts in DROP_KIND3_ABORT. The new frame starts.
   * - Kind 3 word other than a start while no midhaul frame is open
     - The word is discarded. The first such word after reset or after a kind 3 start word counts once in
       DROP_KIND3_ORPHAN.
   * - Kind 3 stomp (eof and err set)
     - The open or suspended midhaul frame is dropped and counts in DROP_ERROR, every page returned.
   * - Kind 1 stomp, or a block that failed its check code (passed on as a kind 1 stomp), while no kind 1 frame is
       open
     - It ends the open midhaul frame, which is dropped and counts in DROP_ERROR. With no midhaul frame open the
       word is ignored as before.
   * - Link loss (``rx_flush``)
     - Both contexts are dropped. The kind 1 frame counts in DROP_ABORT as before, the midhaul frame in
       DROP_KIND3_ABORT.
   * - Fronthaul frame to the port of a suspended midhaul frame
     - Both frames proceed. Each joins the port's queue at its own end word, so the fronthaul frame is sent first.
   * - Uncorrectable word of a midhaul frame in the sending board's queue manager
     - The frame leaves with err set on its last word and counts in DROP_ERROR.

A midhaul frame counts in RX_FRAMES once, like any frame, and once in RX_KIND3_FRAMES.

The receiver as built adds three rules to the table. A flush drops the midhaul frame one cycle after the
kind 1 frame. The pages of a dropped midhaul frame return to the free list one per cycle, in cycles in
which the read side returns none, and each page leaves its port's charge as it goes. A midhaul start
word is refused and counted in DROP_NO_ROOM while the pages of an earlier drop still wait and would
leave no return bank for its own drop. The trunk receive registers in the interface description give
the details.

Downlink
--------

The downlink charges a frame by the class of its destination port on this board, at the frame's start word, as
before. A midhaul destination draws on the shared pool under its own cap, the port's BACKHAUL_CAP, which now applies
to a port set to backhaul or midhaul. It is charged 6 pages at its start word, like backhaul, and is admitted while
the port's charge plus 6 pages is within the cap and the shared charge is at most the shared pool less 10 pages. While at least one port is set to midhaul, a backhaul start word is also refused while the
shared charge is above the shared pool less 10 pages less MIDHAUL_GUARD (12 pages at reset), so backhaul cannot take
the last pages from midhaul. Refused frames count in DROP_NO_ROOM of their port as before. The fronthaul reserve is
unchanged.

Mode changes
------------

A class write may now set 0, 1 or 2. On top of the quiet rule (see Mode changes), a write that changes a port to or
from midhaul also needs ``queue_idle`` of the port, so queued backhaul frames cannot turn into midhaul older than
every frame on the midhaul ports, and no cell charged to one class is returned to the other. A refused write
completes with an error and changes nothing. On the far board a class write meets frames in flight as before: each
frame keeps the class its destination had at its start word, a suspended midhaul frame included.

Midhaul delay bound
-------------------

A midhaul frame X is measured like fronthaul, from its stamp s to the cycle its last word is on ``trunk_tx_word``.
Take F fronthaul and M midhaul clients, F + M at most 8. We assume every client sends at most at its line rate, no
queue manager rebuild and no link loss is in progress, and no class write is pending. The target is

    Bound_MH(F, M) = 475.6 + Y + (96 F + 97 (M + 1)) / (1 − 0.113 F) + 55.47 cycles

with Y = MIDHAUL_YIELD = 128, which is 1,890 cycles for F = 4 and M = 2 (4.84 µs in silicon, 48.4 µs on the
prototype).

X crosses two servers after its reception, the read mux into the queue manager and the trunk. Both give fronthaul
every cycle it needs. In any window of L cycles fronthaul takes at most 48 F + 0.113 F L of them, because the busy
argument of Delay bound holds for any window, and the read mux sees the trunk's fronthaul slots 40 cycles early.
Midhaul is served oldest first in both, by arrival in the read mux and by enqueue order on the trunk, and the
enqueue order follows the order of the transfers, so the midhaul clients form one FIFO stream. Each client brings at
most one 48-word frame at once and, beyond it, 0.113 words per cycle (65-byte frames, 3 words every 26.56 cycles).

Each server gives the midhaul stream a rate of at least R = 1 − 0.113 F − 1/1024 (the last term is the forced idle
word) after a latency:

* Read mux: T1 = (48 F + 48 + 3 (M + 1)) / R. The 48 is one backhaul transfer that started before X became
  eligible, and 3 (M + 1) the read cycles lost when a port's next frame follows its own, for the frames of the burst.
* Trunk: T2 = Y + (48 F + 49 + 1 + 8 (M + 1)) / R. The 49 is one backhaul frame and its idle word, the 1 the forced
  idle slot, and 8 (M + 1) the slots lost while the next frame is read in (see Queue manager). Y is the yield. A yield in cycle t
  needs the oldest valid midhaul head O to be younger than Y, and O is X or older than X, so its stamp precedes its
  enqueue, which precedes X's enqueue. Every yield that delays X therefore comes before X's enqueue plus Y, and the
  last backhaul frame it lets ahead is the one that the 49 counts. A backhaul commit while no midhaul head is
  valid needs every head that is being read in to be young. X's own queue then has a young head, which is X or
  older than X, or no head at all, which lasts at most 11 cycles after X's enqueue (ring read and head move, behind
  up to seven other queues). Such a commit too comes before X's enqueue plus Y.

The two servers in a row serve the stream at rate R after T1 + T2, so a stream with burst 48 M at rate 0.113 M waits
at most T1 + T2 + 48 M / R, provided 0.113 M < R, which is the rate condition 0.113 (F + M) < 1 with 0.001 to spare.
Adding the reception of a 1522-byte frame (476, the worst case of Reference points) and the fixed path of 20 cycles
(descriptor to first read 4, last read to enqueue 6, enqueue to valid head 6, head view and commit 2, commit lead 2)
gives our worst case

    W_MH(F, M) = 476 + 20 + T1 + T2 + 48 M / R cycles.

.. list-table:: Midhaul delay, worst case of the design against the target, core cycles
   :header-rows: 1

   * - F
     - M
     - Target
     - Worst case
     - Margin
   * - 4
     - 2
     - 1,890.3
     - 1,740.5
     - 149.8
   * - 4
     - 4
     - 2,244.2
     - 1,956.1
     - 288.1
   * - 4
     - 1
     - 1,713.4
     - 1,632.7
     - 80.7
   * - 1
     - 7
     - 1,642.1
     - 1,321.5
     - 320.6
   * - 2
     - 6
     - 1,784.2
     - 1,471.2
     - 313.0
   * - 0
     - 8
     - 1,532.1
     - 1,205.6
     - 326.5
   * - 6
     - 2
     - 3,348.7
     - 3,122.6
     - 226.0
   * - 7
     - 1
     - 4,794.5
     - 4,654.0
     - 140.4

The worst case is at or below the target for every F and M, and the margin is 150 cycles for F = 4 and M = 2. The
target counts every midhaul frame of the burst in both servers, while a FIFO stream pays its burst once, which is
where most of the margin comes from. The lost cycles per frame are counted for the frames of the burst alone. A
long backlog of 64-byte frames from one port with no other midhaul head waiting would lose 3 read cycles per frame,
which the rate condition still covers for F + M at most 7. The figures are printed by ``scripts/midhaul_bound.py``.

Backhaul with midhaul
---------------------

Requirement 3 was written for two classes. Midhaul is placed ahead of backhaul, so we read the no-drop load of
backhaul as half of the trunk capacity that fronthaul and midhaul leave free. With no midhaul port this is the
requirement unchanged.

Midhaul words need no gap, so a midhaul frame can take the first slots of any gap. The yield keeps a gap for a
backhaul frame that fits it only while the oldest midhaul head is young, which a 64-byte frame is when it becomes
the head (about 40 cycles after its stamp) and a 1522-byte frame never is. A backhaul frame of w words therefore fits
every gap of a pattern only if w + 1 plus the longest midhaul frame is at most the shortest gap, and a midhaul frame
at least as long as the gap can take a whole gap.

.. list-table:: Largest backhaul frame under staggered fronthaul with midhaul
   :header-rows: 1

   * - Pattern
     - Midhaul
     - Fits every gap
     - Fits some gaps
     - Never fits
   * - 4 × 512 bytes (gaps 24 to 27)
     - none
     - up to 23 words (736 bytes)
     - 24 to 26 words (737 to 832 bytes)
     - 27 words and more
   * - 4 × 512 bytes
     - 64-byte frames (2 words)
     - up to 21 words (672 bytes)
     - 22 to 26 words (673 to 832 bytes)
     - 27 words and more
   * - 4 × 512 bytes
     - frames up to 1522 bytes
     - none
     - up to 26 words (832 bytes)
     - 27 words and more
   * - 7 × 1522 bytes (gaps 19 to 22)
     - none
     - up to 18 words (576 bytes)
     - 19 to 21 words (577 to 672 bytes)
     - 22 words and more
   * - 7 × 1522 bytes
     - 64-byte frames (2 words)
     - up to 16 words (512 bytes)
     - 17 to 21 words (513 to 672 bytes)
     - 22 words and more

The "fits some gaps" column keeps its upper end, because the longest gap is still whole whenever no midhaul frame
starts in it. The M3 pattern of the design review (four ports of 512-byte fronthaul, one midhaul port of 64-byte
frames at line rate and backhaul of 736-byte frames) now sits in the "fits some gaps" row, so its backhaul drops
are a listed miss of requirement 3 with their measured count, and backhaul of 672 bytes or less under the same
pattern must see no drop below its load limit (case m3_yield).


Split backhaul
==============

Gap-fit alone cannot place a backhaul frame that is longer than every gap a fronthaul pattern leaves. Such a frame
waits out the head age limit and is dropped, which is how release 2.0 missed requirement 3 under staggered fronthaul
(9 of 10 frames of 1000 bytes in r3_512, 8 of 8 in r3_1522). A backhaul frame that has waited long enough is
therefore sent split: its words take the free slots of the trunk, cut by fronthaul and resumed in the next free slot,
exactly as a midhaul frame is placed. Gap-fit stays the first rule for every frame that finds a gap within the wait,
and fronthaul keeps every slot that its calendar gives it. With BACKHAUL_SPLIT_WAIT at 0 no frame is split and every
decision is that of release 2.0.

Split wait
----------

A backhaul head is due once BACKHAUL_SPLIT_WAIT (W, 128 at reset) cycles have passed since its frame was enqueued in
the queue manager. The enqueue cycle e of a frame is the cycle in which its last word is written into the shared
buffer, the cycle in which its order number is taken. The wait counts from e and not from the cycle in which the
frame became the head, so a backlog drains at the rate of the trunk: every frame behind a split head has waited
while the head did, and is due as soon as it reaches the head.

The queue manager keeps bits 19:0 of e for every frame in a table beside the descriptor ring, with a code of its own,
and reads it with the ring entry. ``qh_due[q]`` is high while head q is a backhaul head with
(c − 1 − e) mod 2^20 ≥ W in cycle c, so the scheduler, which registers the heads, sees a head as due in decision
cycle t when t − e ≥ W + 2. Once high it stays high until the head leaves, and it is never high for a midhaul
queue or while W is 0. A frame that reaches the head 2^20 − W cycles or more after its enqueue (26.7 ms) can be seen
as due up to W cycles late, once in each 2^20 cycles.

Because every frame waits the same W, due heads are due in their enqueue order: if a head is due, every head older
than it is due too. The oldest due head is therefore the oldest valid backhaul head whenever that head is due, and
the scheduler needs no search among due heads.

Pick
----

The scheduler still keeps at most one non-fronthaul frame open, and a commit is allowed in cycle t under the rule of
Midhaul, Scheduler. Let O be the oldest valid backhaul head by enqueue order. In a cycle in which a commit is allowed:

#. The midhaul rules come first and are unchanged: the oldest valid midhaul head, the yield, the deferral of a young
   head at gap zero and the hold flag. Under the yield the pick is the oldest fitting backhaul head, sent whole, as in
   release 2.0.
#. With no midhaul head valid and no bit of ``qh_held`` high in the cycle before, a due O goes next. If its w words
   and idle word fit the gap (w + 1 ≤ gap) it is committed whole, with its idle word, by the rule of Backhaul
   placement. Otherwise it is committed as a split frame, unless the gap is zero.
#. With O not due, gap-fit picks the oldest fitting head as in release 2.0.

A due O that does not fit holds back every younger head that would fit, so it cannot be passed forever. A due O is
not committed while slot t + 2 is a fronthaul slot: its first word would wait for the next free slot in any case, and
at the start of the gap it is committed whole if it fits that gap, on the same slots. The yield never applies to a
split frame, and a split frame is never committed while a midhaul head is valid or a hold flag was high in the cycle
before, the same premises as a backhaul commit outside the yield.

The oldest backhaul head, its due flag and its length are taken from the registered head view and do not depend on
the gap, so the split pick lies beside the gap compare and not behind it. The fit of O is one of the eight compares
that gap-fit already makes, and the split commit adds one gate level to ``qm_commit`` and one select, on a
registered signal, to ``qm_commit_port``. The decision keeps its cycle: no cycle is added.

Placement
---------

A split frame committed in cycle t is placed like a midhaul frame. It needs no gap, its words take every free slot
from t + 2 on in order, a free slot being one that is neither a fronthaul slot nor the forced idle slot, and no idle
word follows it. The next commit may take the free slot after its last word. The scheduler announces each slot on
``qm_mh_slot`` as for midhaul and raises ``qm_commit_split`` with ``qm_commit`` in the commit cycle. A split frame
goes out with kind 3 (``KIND_MIDHAUL``), so neither LVDS bridge changes; its sof, eof, last and err bits follow the
frame.

The forced idle word of Midhaul, Scheduler also cuts a split frame: no split word leaves 1,024 or more cycles after
the last idle word, and the first free slot from then on is left idle. A whole backhaul frame still carries its own
idle word, and a split frame carries none, so a split frame costs w slots against the w + 1 of a whole one.

Queue manager read-out
----------------------

The queue manager reads a split frame out on the announced slots through the midhaul read-out path, which now
serves any queue: word 0 and word 1 come from the prefetched head buffer, and word j is put on ``qm_rd_word`` in the
cycle before its slot. The head fetch port serves prefetches meanwhile, as under a midhaul frame.

* Prefetch order. A split frame does not change it. The committed backhaul queue's next frame moves into the head in
  the cycle after the commit and is prefetched as a backhaul head, behind every midhaul head that waits.
* Hold flag. ``qh_held`` still covers midhaul heads only. A split frame in read-out neither raises nor masks it.
* Cells and reserve. The cells of a split frame are backhaul cells. They return to the free list as the words are
  read, as those of any frame, and the count of words allocated to midhaul queues is not touched, so the midhaul
  reserve is unchanged.
* ``queue_idle`` of the queue is low while the split frame is open, from the commit to its last word.
* A split frame counts in FRAMES_OUT at its commit, as any commit does.

Far board
---------

The far board takes a split frame like any kind 3 frame and admits it by the class of its destination port, as it
admits every frame: a backhaul destination is charged 6 pages at the start word under its cap and the shared limit,
and MIDHAUL_GUARD applies to that start word. It counts in RX_FRAMES and in RX_KIND3_FRAMES, the counter named
RX_MH_FRAMES in release 2.0, which counts kind 3 frames of any class; DROP_KIND3_ABORT and DROP_KIND3_ORPHAN, the
former DROP_MH_ABORT and DROP_MH_ORPHAN, count kind 3 frames in the same way.

A kind 3 frame is never cut for want of a page once it is admitted. The kind 3 context takes its pages from the free
pool and cannot use the spare pages that the kind 1 context holds after a dropped frame. Admission of a kind 3 start
word to a shared-class destination therefore counts those spare pages against the shared limit: the frame is
admitted while the port's charge plus 6 pages is within its cap and the shared charge plus the spare pages held is at
most the shared pool less 10 pages (less MIDHAUL_GUARD for a backhaul destination while a port is set to midhaul).
A kind 1 start word is admitted by the rule of Downlink, without the spares, because the kind 1 context reuses its
spares before it takes a page from the pool. A kind 3 start word to a fronthaul destination is admitted within the
port's reserve as before, and also needs the shared charge plus the spare pages held to be at most the shared pool
less 4 pages. Every rule reads the charges and the spare count of the cycle before the start word. A kind 1 start
word can follow a kind 3 start word in the next cycle, when fronthaul cuts a kind 3 frame after its first word, and
it is then checked as if the kind 3 frame's 6 pages were already charged.

The pool then always holds the pages of an admitted kind 3 frame. Let S be the shared charge, H the spare pages that
no open frame has taken yet, F the fronthaul ports and R the reserve. Let U be the part of an open kind 1 frame's
shared charge that it has not taken yet, and G the pages left in the reserves, F R less the reserve charge. Every
page outside the free pool is charged, held as a spare, or in a return bank, where it stays charged until it reaches
the free list. Kind 1 frames take the spares before the pool, so while a kind 3 frame to a shared-class destination
is open the pool serves its own untaken pages and at most U + G − H more. It never runs short while

    S + max(0, H − U − G) ≤ 128 − 4 − F R.

A kind 3 start word leaves the left side at most S + H + 6, and a kind 1 start word at most S + 6, because its
6 pages cover every spare. Both are within the limit by their rules. A page taken by either context, a frame end, a
page returned and a drop never raise the left side. A dropped backhaul frame gives back its 6 pages of charge and
leaves at most 6 spares, and a dropped fronthaul frame moves its pages from the reserve to the spares, which raises
H and G alike. A kind 3 frame to a fronthaul destination takes at most G pages from the pool, and the same count gives
S + max(0, H − U) ≤ 128 − 4 − F R at its start word, which its own rule meets. After that, a kind 1 start word leaves
at most S + 6, and a dropped fronthaul frame changes neither the free pages nor the pages that the pool still has
to serve.

A page that the read side returns leaves the charge at once and reaches the pool three cycles later. With the pool
empty at most 2 such pages are on their way, so 2 pages of margin would do and the 4 pages leave 2 more. One of them
covers a kind 3 start word that aborts the kind 3 frame admitted in the cycle before, because it is checked on the
charge of the cycle before and the first frame's page waits in a return bank.

The rule is conservative in one respect. The spare count keeps the spares that an open kind 1 frame has taken until
that frame ends, so a kind 3 start word in that time can be refused with up to 6 pages to spare.

Each busy backhaul destination holds up to 6 pages until its 1522-byte frame has left for its client, about 475
cycles after the frame's end word, and a start word needs the shared charge to be at most the shared pool less 10
pages. With n backhaul destinations receiving 1522-byte frames at line rate, no frame is refused when

    shared pool ≥ 10 + 6 n pages,

28 pages for three. With four fronthaul destinations at the reserve of 27 pages for any mix, the shared pool is 20
pages, so three busy backhaul destinations are refused about one frame in three. The reserve for a stream of one
length is far smaller: four ports of 512-byte frames hold 5 pages each (R = 174 cycles, two pages per frame), so at
the reset reserve of 12 pages the shared pool is 80. The load cases set FRONTHAUL_RESERVE on the far board to the
reserve of their pattern and check DROP_NO_ROOM on both boards.

Uplink counters and records
---------------------------

A split frame leaves a trace record at its last word with class 3 (backhaul, split). Its gap field holds the number
of fronthaul frames that started while it was open, saturating at 63, and its offset saturates as for backhaul. The
uplink counts a split frame in BH_FRAMES, as every backhaul frame, and in SPLITS_p of its port. LAST_COMMIT shows a
split commit with bit 24 set and the gap of the commit cycle.

The midhaul counters and the midhaul frame record follow the class of the frame on the read-out path, so a split
frame never counts in MH_FRAMES, MH_CUTS or MH_LATE_p and never leaves a record of class 1. NO_FIT does not count a
cycle with a split commit.

Load and the split wait
-----------------------

Requirement 3 under the staggered patterns, with the no-drop load read as half of the capacity that fronthaul and
midhaul leave free (see Midhaul, Backhaul with midhaul). A frame of w words costs w slots split and w + 1 whole, and
we count the heavier w + 1 where the table gives a whole-frame figure.

.. list-table:: Load limit of requirement 3 under staggered fronthaul
   :header-rows: 1
   :widths: 26 10 10 38 16

   * - Fronthaul
     - Free
     - Limit
     - Heaviest case with the longest frames
     - Share of the limit
   * - 4 ports of 512 bytes (16 words per 41.56 cycles)
     - 61.5%
     - 30.8%
     - three backhaul ports of 1522-byte frames at line rate, 48 words per 481.9 cycles each, 29.9%
     - 97%
   * - 7 ports of 1522 bytes (48 words per 68.84 cycles)
     - 30.3%
     - 15.1%
     - one backhaul port of 1522-byte frames at line rate, 10.0%
     - 66%
   * - 4 ports of 512 bytes and one midhaul port of 65-byte frames at line rate (3 words per 26.56 cycles, 11.3%)
     - 50.2%
     - 25.1%
     - two backhaul ports of 1522-byte frames at line rate, 19.9%
     - 79%
   * - 4 ports of 128 bytes (4 words per 11.56 cycles, gaps of 7 to 8 slots)
     - 65.4%
     - 32.7%
     - three backhaul ports of 300-byte frames (10 words, which never fit) at line rate, one per 100 cycles each,
       30.0%
     - 92%

Each row must pass with no backhaul drop at every length from 64 to 1522 bytes. The split path keeps up if the free
slots cover the words and the slots lost at each commit. A split frame ends on the slot before the next commit's
first word, and the losses are those of Midhaul, Queue manager, at most 8 slots a frame. Per 481.9 cycles row 1 then needs
3 × (48 + 8) = 168 of its 296 free slots (57%), row 2 needs 56 of 146 (38%), row 3 needs 112 of 242 (46%), and the
fourth row needs 3 × (10 + 8) = 54 of 65.4 free slots per 100 cycles (83%). Every row keeps up, so the queues do not
grow, whatever the wait.

The wait W sets only how long a frame may look for a gap before it is split. It is bounded on both sides:

* Long enough that a frame which fits some gaps of a pattern usually finds one. At 128 cycles a head sees three
  gaps of the four-port 512-byte pattern (one per 41.56 cycles), one or two of the seven-port 1522-byte pattern
  (68.84) and eleven of the four-port 128-byte pattern (11.56). A 25-word frame, which fits a 26-slot gap and about
  half of the gaps of the first pattern, finds one within three gaps seven times in eight.
* Short enough that every queue keeps up at line rate with the frames that a pattern never fits. Counted from the
  enqueue, the wait does not slow a queue down. It only keeps the frames enqueued in the last W cycles in the
  buffer, at most W × 0.1 words for one port at line rate (3.2 bytes a cycle) and W × 0.308 words for all backhaul
  at the largest limit of the table. Both stay far inside the qm_accept margin under CAP_q and the shared buffer for
  any W up to 1,000 cycles (100 and 308 words against 656 and 1,536).

.. list-table:: Frames that fit no gap, and the wait
   :header-rows: 1
   :widths: 26 22 16 18 18

   * - Pattern
     - Shortest frame that never fits
     - Line time
     - Frames of one port held by W = 128
     - Words held
   * - 4 × 128 bytes (gaps 7 to 8)
     - 8 words (225 bytes)
     - 76.6 cycles
     - 3
     - 24
   * - 4 × 512 bytes (gaps 24 to 27)
     - 27 words (833 bytes)
     - 266.6 cycles
     - 2
     - 56
   * - 7 × 1522 bytes (gaps 19 to 22)
     - 22 words (673 bytes)
     - 216.6 cycles
     - 2
     - 44
   * - 8 × 1522 bytes (gaps 11 to 14)
     - no backhaul port
     - 
     - 
     - 

W = 128 meets both sides, and the reset value is 128. The second side is the condition of the design review's case
S1: counted from the head, one queue could send a frame that fits no gap only every W + 2 cycles, and three ports of
300-byte frames under four 128-byte fronthaul ports would fill the buffer at 92% of the limit.

.. list-table:: Requirement 3 with split backhaul, measured
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Pattern and load
     - Outcome
   * - r3_512, r3_1522
     - the cases of release 2.0 (Backhaul without drops)
     - 10 of 10 and 8 of 8 frames of 1000 bytes split, no drop
   * - split_512
     - row 1 at 97% of the limit, with frames of 64 to 1522 bytes
     - 120 frames split, no drop on either board
   * - split_1522
     - row 2 at 66%
     - 48 split, no drop
   * - split_mh
     - row 3 at 79%, midhaul of 65 to 1522 bytes
     - 86 split, no drop, MH_FRAMES 90, MH_LATE 0 on every backhaul port
   * - split_s1
     - row 4 at 92% for 1.02 ms
     - 1,200 of 1,200 split, no drop
   * - long_split
     - row 1 at 99.8% for 10.66 ms, frames of 64 to 1522 bytes, every third of 1522
     - 2,437 of 3,645 split, no drop on either board
   * - split_over
     - row 1's fronthaul with four 1522-byte backhaul ports, 129%
     - no drop on either board
   * - split_any_mix
     - split_512 with the far board at the any-mix reserve of 27 pages
     - 55 of 180 refused in DROP_NO_ROOM at the far board

The figures come from the cases of run record ``runs/47-split-backhaul.md`` on the RTL of 63ef8ba.

Above the limit the head age limit stays as the last resort, for a backhaul head that midhaul keeps from the trunk.
Backhaul above the limit is dropped at the ingress buffer (BUFFER_FULL) or in the queue manager by reason, counted
per port, and fronthaul is untouched.

Midhaul bound with split frames
-------------------------------

The midhaul bound of Midhaul, Midhaul delay bound holds unchanged. A split commit needs the same premises as a
backhaul commit outside the yield: no midhaul head valid and no bit of ``qh_held`` high in the cycle before. A
midhaul frame X therefore waits behind at most one backhaul frame in flight, whole or split, and a split frame of at
most 48 words in free slots takes no more of the trunk's free slots than the 49 that T2 counts for a backhaul frame
and its idle word. Its read-out takes the read-out port only, as a whole frame's does, so the read-in losses that T2
counts for the frames of the midhaul burst are unchanged. The design's worst case stays
1,740.5 cycles against the target of 1,890.3 for four fronthaul and two midhaul clients.

Where requests meet
-------------------

The interface description gives the outcome wherever a split frame meets another request (Requests that
meet), among them a split commit and a midhaul head that becomes valid in the same cycle, a due head and a younger
head that fits, a split frame and a class write, and resets, flushes and link loss with a split frame open or
suspended.


Trunk link
==========

The trunk carries one core word per block in each direction, over 18 LVDS data lanes and a forwarded clock at
600 Mb/s per lane. The serializers take 7 bits per lane per cycle of the 85.714 MHz link clock. A block is 270 bits,
15 bits on each of the 18 lanes, and lane l carries block bits [15l+14:15l].

Lane words and the marker period
--------------------------------

The link is divided into marker periods of 1,024 blocks, the marker block included. Seven blocks fill 15 lane words
(105 bits), so a period is 146 groups of 15 words and a tail of 5 words that carries two blocks and ends in 5 pad
bits, 2,195 words in all. The marker therefore always starts on a word boundary. Each lane splits its 15 block bits
into an early part E (bits 0 to 6), a middle part M (bits 7 to 13) and an extra bit X (bit 14). Within a group, block b
(0 to 6) is sent as follows, with bit 0 of a word first in time:

* E[b..6] in positions b to 6 of word 2b,
* M in word 2b + 1,
* E[0..b−1] and then X in positions 0 to b of word 2b + 2, which it shares with the next block.

The tail group sends blocks 0 and 1 in the same way, and positions 2 to 6 of its last word are pad bits, which the
receiver ignores. The link carries 1,023 blocks per 2,195 words, 85.714 MHz × 1,023/2,195 = 39.95 M blocks/s against
the 39.0625 M words/s of the core, so 2.2% is left for fill blocks.

Blocks
------

A block other than a marker is a core word with its check field filled in. The kind field says whether the block is
an idle word (0), data (1), a fill block (2) or midhaul data (3). Sof, eof, last and err pass unchanged from the
uplink. The receiver finds the marker by its position in the period, so no kind is kept for it, and it passes a
kind 3 block to the core exactly as it passes a kind 1 block.

* A fill block has kind 2 and all other payload bits zero. The transmitter sends one in every block slot in
  which its FIFO from the core is empty, and the receiver drops every fill block.
* A frame cut by a reset of the transmitter's core side is closed with a stomp block of its own kind (kind 1 or 3,
  eof, last 31 and err set, data zero).
* The first block of every period is the marker. Its 15 bits per lane are sent unscrambled in words 0 and 1 and in
  position 0 of word 2. Bit j of lane l's marker is bit j of {~l, l, 5'b01101}, so the lane sends 1, 0, 1, 1, 0, then
  the lane number and its complement, least significant bit first. Different patterns per lane show swapped or
  bridged lanes.

The check field [269:266] is a CRC-4 with generator x^4 + x + 1 and a zero start value. Taking payload bit i of
[265:0] as the coefficient of x^i, the check field is the remainder of payload(x) × x^4. A serial register fed from
bit 265 down to bit 0 gives the same result. The transmit bridge computes it on the core side and the receive bridge
checks it after descrambling, then clears the field before the word reaches the core.

Fronthaul preempts midhaul, so a kind 1 frame can start and end while a kind 3 frame is open. The transmit bridge
therefore keeps one open flag per kind, from the words it takes out of its FIFO:

* a kind 1 word with sof opens the kind 1 frame and one with eof closes it;
* a kind 3 word with sof opens the kind 3 frame and one with eof closes it;
* a reset of the core side, seen as the FIFO's reset handshake, clears both flags and owes a stomp for each frame
  that was open.

Owed stomps take the next block slots that are not markers, ahead of any word from the core. The kind 1 stomp goes
first, because a kind 3 frame open under a kind 1 frame is suspended and the far receiver must see the fronthaul
frame end before the midhaul frame is closed. With both frames open the far core therefore sees a kind 1 stomp and
then a kind 3 stomp, with only fill blocks or a marker between them. No counter records the stomps.

Scrambling
----------

All words except the marker bits are scrambled with one sequence s of x^58 + x^39 + 1, so
s[n + 58] = s[n] xor s[n + 19]. The sequence restarts at every marker with s[0] to s[57] all ones. Bit p of word k of
the period on lane l is sent xor s[7k + 3l + p], so each lane takes its own 7-bit slice of the sequence, shifted by 3
bits from its neighbour. The marker words are sent in clear, but the sequence runs on through them.

Without scrambling, a constant payload (an idle word, a run of zero IQ samples) repeats the same bits on a lane in
every block. A lane searching for its marker can then lock onto payload and stay there while the clock runs.
Scrambling removes any fixed relation between payload and lane bits, and because it restarts at each marker the
receiver needs no search to follow it.

Training
--------

Each receive lane has a DELAYF in front of an IDDR71B. The training state is in the TRAINING register of the trunk
LVDS receive unit, and the states run in this order:

#. SETTLE: 16 cycles after the unit's own link side reset (see Receive structure).
#. LOAD and START: every delay is loaded to tap 0 and moved to the start tap of this attempt (64, 56, 72 or 48).
#. ACQUIRE: all lanes slip their 7-bit word boundary together, once per period, until two lanes show their marker in
   one cycle, which places the search window. An attempt fails after 7 periods without that.
#. SLIP: each lane without its marker in the window slips by one bit per period. A lane that has tried all seven
   positions samples near a bit edge, so its delay moves by 32 taps (about half a bit time) and the search starts
   again, at most twice.
#. SCAN: an eye scan of 16 points 8 taps apart, one point per period, records the first and last point at which each
   lane sees its marker.
#. CENTRE: each delay is set to 4 × (first + last), the middle of the eye.
#. ALIGN: lanes whose marker arrives one word before the last lane's are delayed by one 7-bit word.
#. LOCK: all deskewed markers in one cycle fix the position in the period.
#. VERIFY: two marker periods must pass the checks of a running link, then the link is up.

A failed attempt starts again at LOAD with the next start tap and moves its search point by half a period. A marker
period is 2,195 / 85.714 MHz = 25.6 µs. A typical training takes about 29 periods (0.74 ms), and the longest single
attempt 53 periods (1.36 ms).

With the bit slip of each lane and the one-word deskew, the receiver absorbs lane-to-lane spread of up to 6 bit
times: 4 from the cable (2 bit times either way, an assumed cable figure) and up to 2 from different delay taps. It
needs no help from the host. The tap size of the DELAYF is an assumed device figure and is marked as such in *I/O
timing budgets*, Trunk LVDS.

Once up, training restarts when one lane misses its marker in 4 periods in a row, when 16 blocks between two markers
fail their check code, or when CONTROL bit 0 of the receive unit is written. The failure count restarts at the marker
check, and a failure reported in that same cycle counts towards the new period. A restart lowers ``link_up``, resets the
receive FIFO, which raises ``core_flush``, and starts at LOAD. A block fails only on its check code, whatever its
kind. While the link is up, a failed block is passed on as a kind 1 word with eof, last 31 and err set, so the frame
it ends is dropped downstream. It is counted in CHECK_FAILURES and reported to the training as a failed block.

Receive structure
-----------------

The 18 receive lanes span about 60 rows of the right edge of the device, so every signal between a lane and the
centre of the receive unit leaves a flop and enters a flop. Each lane has its own copy of the delay, slip, deskew,
key and assembly commands, its marker detection, its 15 bits of the block being assembled and its share of the check
code. The training and the block check sit in the centre and see the lanes only through these registers.

* The unit synchronizes ``link_rst_n`` again in three flops, active high, and the last of them drives the reset pins
  of the whole link side with no inverter between. The link side leaves reset three link cycles after
  ``link_rst_n`` rises, and SETTLE counts from there.
* The training registers each of its inputs (raw and aligned markers, block failures, the retrain request) before
  using it, and its states are one-hot. The window, the action point and the marker check are decoded one word early
  and registered.
* A command reaches the pins or the lane datapath one cycle after the training issues it, and a lane's marker
  reaches the training's decision two cycles after the lane registers it. The training's period counter therefore
  runs two words ahead of the lanes' deskewed words. The deskewed marker ends at period word 2, which the counter
  shows as word 4, and the aligned markers are checked at counter word 6. Before lock the counter is placed so that
  raw markers reach the training at word 25. The window covers words 21 to 29 and actions come at word 36.
* Delay moves are registered once more inside the training, and the mover stays busy for 8 cycles after its last
  move. A state that waits for the mover therefore sees markers sampled with the new taps.
* The block check copies the lanes' bits and check shares in the cycle after assembly, compares the check code in the
  next cycle and decides the write in the third, while the copy still holds the block. The write itself is
  registered once more in front of the FIFO.

A slip of every lane in ACQUIRE reaches the deserializers two cycles after the decision, and a coincidence reaches
the decision four cycles after the last marker word leaves the deserializer. A coincidence seen in the cycle after the
decision or in the 7 cycles that follow therefore comes from words taken before that slip, and every lane is one
position past it. The training then sends 6 more slips, 4 cycles apart, which bring each lane back to the word
boundary at which the markers coincided, because 7 slips restore it, and places the window as usual. Without this,
SLIP would need up to 6 more marker periods. The 7-cycle bound comes from the IDDR71B model of the testbench. On the
device it rests on the same published measurement as the bit order. No testbench case is known to reach this path,
because the markers must fall within those 8 cycles of the action point.

A marker whose words straddle the first word taken after an ACQUIRE slip is seen at neither word boundary. The slip
comes at the same point of every period, so when the markers sit there (2 of the 2,195 positions), the attempt fails
after 7 periods and the next attempt, whose action point is half a period away, finds them. That case costs about
8 periods.

Rate matching
-------------

The transmitter runs from the same oscillator as its core and has room for 39.95 M blocks/s against 39.0625 M
words/s. It sends a fill block whenever its FIFO is empty, so it needs no other rate matching.

The uplink offers a word in every core cycle and cannot wait. A word that finds the transmit FIFO full or in its
reset handshake is lost and counted in WORDS_LOST of the transmit bridge. After a clean reset the uplink runs for
32 core cycles before the link side has started and the handshake is done. Those words are all idle, and counting
them made both boards read 32 with no traffic lost. Idle words refused before the FIFO first completes its reset
after a core side reset are therefore not counted, so the counter reads 0 after a clean reset and after a core reset
alone. Words of kind 1 and 3 are always counted, and once the FIFO has started every refused word counts, so a
trunk_tx reset in mid-traffic counts all the words it discards. Stomp blocks are made on the link side and never
pass the FIFO, so they do not count.

The receiver drops fill blocks before its FIFO to the core. It keeps an estimate of the FIFO level (16 words) from
its writes and from tokens that the core side returns for each word read. Writes, returned tokens and the thresholds
are registered, so a drop decision does not yet see the words decided in the 3 cycles before it. Blocks come at most
every second cycle, so at most 2 words are missing from the estimate, and the 4 words above the drop threshold absorb
them. A token counts a cycle late, which errs towards a high estimate.

* The far core may run up to 200 ppm faster. From an estimated level of 12 the receiver drops idle words.
* The far core may run slower. While the estimate is at or below 4, the core side holds an idle word at the FIFO head,
  so ``rx_valid`` is low in some cycles, which the downlink accepts.

A run without any idle word is a run of abutting fronthaul and midhaul frames. Over a window of L cycles fronthaul
brings at most 384 + 0.904 L words, so a run of fronthaul alone ends within 384/0.096 = 4,000 cycles. Midhaul could
fill every free slot, so the uplink puts an idle word into the first slot that fronthaul leaves free after 1,024
cycles without one (see Midhaul, Scheduler), and idle words come at most 5,024 cycles apart. At 200 ppm the far core gains one word in 5,000 cycles, so the level can pass the drop
threshold by one word before an idle word is there to drop. The 4 words above LEVEL_HIGH cover it together with the
2 words that the estimate may miss.

Bench of the bridges
--------------------

``make unit-lvds`` checks the link rules apart from the core. It joins the transmit and receive bridges alone
through the cable model and the ECP5 I/O models, with the testbench's marker period of 128 blocks. Lanes 0 and 17
sit 2 bit times apart and the others between them, and the two cores run 200 ppm apart, once each way round. After
training, the bench offers a word in every core cycle for 64 whole marker periods. Kind 1 frames of 2 to 12 words
start at random words, many of them inside kind 3 frames of 1 to 48 words, which then resume. The bench checks:

* every word of kind 1 or 3 arrives in order with all its bits, and idle words are only dropped or held;
* a kind 3 block is sent in the slot right after a marker, and in the last slot before one, at least twice each;
* CHECK_FAILURES reads 0 half way, the link never goes down and RETRAINS reads 1 at the end;
* CONTROL bit 0 of the transmitter, set for two register accesses inside a run of kind 3 frames, corrupts 1 to 15
  blocks, all of kind 3. Each arrives as a kind 1 stomp word with its data and counts once in CHECK_FAILURES and
  once as a failed block at the training.

It then resets the transmit core side four times, with a kind 3 frame open, with a kind 1 frame open inside a kind 3
frame, with a kind 1 frame open and with no frame open. Words lost in the FIFO at the reset are allowed, but the far
core must then see exactly the owed stomps in the order given under Blocks. A kind 1 word offered in the first cycle
after the last reset must be refused and leave WORDS_LOST at 1. Two planted copies must fail the bench: a receiver
that rejects kind 3 blocks, as release 1.0 did, which drops the link within a microsecond of the first midhaul
frame, and a transmitter that never sends the kind 3 stomp. ``make unit-lvds-image`` runs the bench with the image's
1,024-block period, outside CI.


Downlink
========

The trunk receiver checks each frame, looks up its destination address (frame bytes 0 to 5) in a table of 32 entries
and writes the frame into the downlink buffer as it arrives. A frame joins its port's queue only when its end word has
passed every check. The read arbiter serves the eight client transmitters round robin, at least one word every 8
cycles each, which is 4 bytes per cycle against the 3.2 that a port sends. The frame path, the drop reasons, the page
accounting of the buffer (1,024 words in 128 pages of 8) and the transmitters are described with the trunk receive
registers in the interface description.

Each port set to fronthaul keeps a reserve of pages (FRONTHAUL_RESERVE, 12 pages at reset) that no other port can
use. A fronthaul frame is charged each page as it takes it, so a short frame holds one page and not the six of a
1522-byte frame. The backhaul ports share the other 128 − F × reserve pages, each under its own cap (BACKHAUL_CAP,
512 words at reset), and a backhaul frame is still charged 6 pages at its start word. F counts the fronthaul ports of
this board. The reserve depends on how many fronthaul ports the far board has, which the downlink cannot see, so it
is a register.

Reserve for any mix of lengths
------------------------------

We size the reserve for one fronthaul client's stream at up to its line rate, with any mix of lengths from 64 to
1522 bytes. A frame of L bytes takes τ(L) = (L + 20) / 3.2 cycles of line time, w(L) = ⌈L / 32⌉ trunk words and
⌈w / 8⌉ pages. The client transmitter on board B sends at exactly the line rate of the client that fed the far
board, so the downlink holds back only what arrives early against it. Two things make frames arrive early:

* Store and forward. A 1522-byte frame leaves the far client port 476 cycles after its first byte, and a 64-byte
  frame behind it 26 cycles after its own. The short frames that follow a long one therefore reach board B while the
  long one has not even started on the wire.
* Contention on the far board. With N fronthaul ports there, a frame can wait J = 48 (N − 1) cycles behind the
  frames of the other ports, while the frames behind it wait for nothing.

Take a frame k that starts a busy period of the client transmitter, and a later frame m that takes its first page
at cycle t. The frames between them completed on the far board at least Σ τ apart, frame m reaches board B no
earlier than its own completion allows, and frame k starts on the wire at most w(k) + 14 + J cycles after its
completion would have placed it. The line time still to send at t, of frames k to m − 1, is then at most

    R = τ(k) − τ(m) + w(k) + 14 + J cycles.

R is largest for a 1522-byte frame k and a 64-byte frame m, which gives R = 517.6 + J. Frames of 64 bytes hold the
most pages per cycle of line time (one page per 26.25 cycles), and the frame being sent has already released its
last page, because the read side runs two words ahead of the transmitter. The frames before m therefore hold at most
⌊R / 26.25⌋ pages, and m takes one more. We add one page for the phase of the transmitter and the clock drift
between the boards. A long frame m holds at most 6 pages but leaves R 455 cycles shorter, so it never needs more.

.. list-table:: Reserve for any mix of lengths
   :header-rows: 1
   :widths: 34 16 16 34

   * - Fronthaul ports on the far board (N)
     - J (cycles)
     - R (cycles)
     - Reserve (pages)
   * - 1
     - 0
     - 517.6
     - 21
   * - 2
     - 48
     - 565.6
     - 23
   * - 3
     - 96
     - 613.6
     - 25
   * - 4
     - 144
     - 661.6
     - 27
   * - 5
     - 192
     - 709.6
     - 29
   * - 6
     - 240
     - 757.6
     - 30
   * - 7
     - 288
     - 805.6
     - 32
   * - 8
     - 336
     - 853.6
     - 34

The reserves of all fronthaul destinations, the shared charge and room for two backhaul frames must fit in 128
pages. The reserve is set before any port is made fronthaul, and each class change to fronthaul is refused unless
the reserves still fit. With four fronthaul ports on each board every mix is covered by a reserve of 27 pages, 108
pages in all, and backhaul keeps a pool of 20. Five or more fronthaul destinations with the worst mix do not fit,
because the pages are per frame. The 34 pages for eight take 272 of the 128 pages, and even one fronthaul port on
the far board needs 21 pages for each of eight destinations.

Eight fronthaul destinations therefore keep 12 to 14 pages each and carry streams of one length, for which a page
per frame costs far less:

* For a stream of L-byte frames alone R = w(L) + 14 + J, so the 1522-byte frames of bunching hold 5 pages when the
  next frame starts, and that frame takes 6 more, 11 of 12 pages.
* With J = 336 the reset value of 12 pages covers every single length from 83 bytes, and 14 pages (8 × 14 + 12 =
  124) every length from 67 bytes. Frames of 64 to 66 bytes alone need 15 pages.

The bound also assumes that a client does not send faster than board B's transmitter. A far PHY clock 200 ppm
faster adds one frame of backlog per 5,000 frames at full line rate, so a stream must pause now and then. Each
fronthaul destination is assumed to receive one client's stream, and the contention J assumes, as the delay bound
does, that a frame waits behind at most 48 words of each other fronthaul port.

Out of room
-----------

A fronthaul frame that needs a page beyond its reserve is cut there. Its pages stay with the write side and are
reused by the next frame, it is never committed, and it counts once in DROP_NO_ROOM of its port. A frame is never
cut for want of a free page while it stays within its reserve. Backhaul stops 4 pages short of its shared pool to
cover the two cycles that a freed page takes to reach the pool, so the reserves alone decide.

In class_change the reserve of 12 pages used to be charged 6 for a 92-byte frame behind a 1478-byte and an 813-byte
frame, with 7 pages held, so the frame was dropped. Charged as written, that frame takes 8 pages, and the case
passes with the reset value because its one fronthaul client sends at 90% of the line rate with random lengths.
reserve_mix runs the worst mix on four destinations with the derived 27 pages.


RGMII speed bridge
==================

Each bridge turns the PHY's DDR nibbles into GMII bytes on the PHY's receive clock and packs them into client words,
which cross to the core through a 16-word FIFO. The core side takes every word as soon as it is visible, so the client
port sees the line rate without pacing, about 4 words in 5 core cycles. Frames pass only while the port is up, which
needs link and 1000 Mb/s in the PHY's in-band status between frames. A frame that finds the FIFO full is cut and
closed with an error character.

The PHYs are strapped with their receive clock delay off, so RXD and RX_CTL change at the RXC edges. Each data input
passes a DELAYF before its IDDRX1F, and RXC reaches the IDDRX1F cells over the primary network, whose insertion
(assumed 1.5 to 3.0 ns) sets the capture point. The five DELAYF cells of a port share their controls, which the
bridge drives from the core clock. A core reset holds LOADN low and loads 13 taps, and a write of RX_DELAY then
steps the cells one tap at a time, with DIRECTION set one cycle before each MOVE pulse and held through it, while the
bridge counts the taps, because the cells report only their end stops. A reset of the port's rgmii_rx domain leaves
the delay as it is. The window and the choice of 13 taps are derived in *Fronthaul aggregation port: I/O timing
budgets*, RGMII receive.

The receive logic holds each word for one clock in a write stage, so the FIFO's write enable and data come straight
from registers. A word that finds the FIFO full is seen one clock later. That clock writes nothing, drops the word
staged behind it and ends the frame, and the error character follows in the first gap clock with room. A frame whose
first byte arrives before that error character is in the FIFO, including the clock in which it is written, is
dropped whole and counted in RX_OVERFLOWS. The FIFO's full compare is built from pairs of pointer bits kept apart in
synthesis, so it maps to two LUT levels wherever the bridge is placed. The two-board testbench never fills the
receive FIFO, so a bench of the bridge alone (``make unit-rgmii``) runs 3,000 frames against a core clock that stalls,
with and without resets, and checks every frame and counter.

On transmit, the client words cross to the ``rgmii_tx`` clock through a 16-word FIFO into a four-word queue. A frame's
start word leaves the queue only when three more words stand behind it. The words cross from the core clock one by one
and the core side writes faster than the line drains, so three words are enough for the frame never to run dry once it
has begun. A frame that runs dry anyway is cut with TX_ER and counted in TX_UNDERRUNS.

The bridge decodes lane 0 of each word on the core side, and a start flag and an idle flag cross with the word in a
38-bit FIFO entry. The queue keeps both flags with the word, so the gap logic that decides whether an idle lane can be
skipped reads them from flops instead of comparing the head word. Every empty queue entry loads the FIFO output, and
a pop moves each held word down one entry, so the queue's data select is one LUT behind the pop. Neither step adds a
cycle of latency at the pins.

Client words start every frame in lane 0, so the gap they carry after a frame is 12 to 15 bytes. The bridge drops
idle bytes beyond the 12th while a word waits, which keeps a stream of 65-byte frames at line rate. The client
transmit MAC sends a word whenever the bridge FIFO has room and starts a frame as soon as its first downlink word is
in hand, because the read arbiter serves a port within seven other grants and delivers two cycles later, before the
preamble and the first word's eight lanes are out. A simulation assertion checks that no frame runs dry.



PHY management
==============

The eight PHYs share one MDC and MDIO pair in bank 2, and the PHY of port p answers at address p + 1. The MDIO master
(``fap_mdio``) is a unit on the register bus at 0x9000 and sends one Clause 22 frame at a time: 32 preamble ones,
start, opcode, PHY address, register address, turnaround and 16 data bits. The host starts a frame with a COMMAND
write and reads its outcome from RESULT, which answers when the frame has ended.

MDC comes from a ``fap_clock_div`` by 8 of the core clock, and it changes level at every edge of the divided clock,
so one MDC period is 16 core cycles: 39.0625 MHz / 16 = 2.44 MHz, inside the 2.5 MHz of Clause 22. A frame takes
64 × 16 = 1,024 core cycles (26.2 µs), and up to 8 more pass before a new command is taken. In silicon the master
runs on the divided clock, with the divider set to 80 so that MDC stays at 2.44 MHz from the 390.625 MHz core. The
register side stays on the register bus and meets the master only at the divided clock's phase. A command passes as a
toggle that the master takes at its next phase, and the register side counts the master as busy from the COMMAND
write onwards, so a RESULT read right after the write waits for that frame.

The master drives MDIO from the falling edge of MDC and samples it at the rising edge through a two-flop synchronizer.
The sample shows the line 51.2 ns before the edge, which leaves a PHY 409.6 − 51.2 = 358.4 ns from the previous rising
edge against the 300 ns output delay that Clause 22 allows. A read with no PHY at its address finds the line high in
the turnaround bit, from the pull-up, and returns 0xFFFF with the no-answer bit set.

The PHYs must come out of reset with the receive clock delay off and the 2 ns transmit clock delay on, which the
board sets by strapping. The host can change either through the PHY's delay register with a COMMAND write. The design
writes no PHY register by itself. The PHY model of the testbench resets its delay register (0x14) to 0x0002, bit 1
transmit on and bit 0 receive off, so every case runs in this mode unless it writes the register.

A core reset cuts a frame in progress and releases MDIO. The PHY then holds a partial frame, and the next frame can be
misread by it, so the host should repeat the first frame after a core reset. No testbench case resets the core during
a frame.


Trace
=====

The trace unit takes one record for every uplink frame. A frame sent on the trunk gives a frame record from the
uplink in its egress cycle, a frame that the queue manager drops gives a drop record with the queue manager's reason,
and a frame that a client port drops gives a drop record with the client port's reason. The records go into a ring of
2^20 records (8 MiB) in the HyperRAM. The record layouts are given once, in the interface description: the frame
record in the table Trace record of the uplink registers, and the record types and drop reasons in the tables of the
trace registers. A frame record holds the class, port, err flag, length, gap at commit, the delay from the ingress
stamp and bits 19:0 of the egress cycle.

* Records are taken only while CONTROL bit 0 (enable) of the trace is 1. Setting it starts a new capture, and the ring
  restarts at record 0 once every record of the previous capture is in the HyperRAM. A core reset clears the enable.
* Frame, drop and loss records carry bits 19:0 of ``now``. A time record carries all 32 bits. It is written ahead of
  the first record after an enable and ahead of any record whose bits 31:20 differ from the last time record, and it
  takes a cycle of its own. A reader rebuilds a record's cycle from the last time record above it. Time wraps after
  2^32 cycles (110 s), which is longer than the history that the ring holds.
* The trace only observes. It never stalls the uplink, the queue manager or a client port, so capture cannot change a
  scheduling decision.

Client port drops
-----------------

Each client port has a drop strobe, ``drop_valid`` with a 4-bit ``drop_reason``, that is high once for every drop
its counters count. Reason r is the counter at offset 0x018 + 4r, so the nine reasons run from FCS_ERRORS (0) to
FLUSHES (8). Frames refused on a disabled port and start words with a bad preamble or SFD are drops of the port too,
and get records like the others. Frames that the RGMII bridge drops whole (port down, receive FIFO overflow, a
preamble error in the first four bytes) never reach the client port and give no record.

A port counts two drops in one cycle when a start character ends or refuses something at the same time, for example
a frame's fate in the cycle after its terminate together with the FRAMING_ERRORS or DISABLED count of the start word
behind it. The strobe then gives the lower reason first and the second one a cycle later from a holding register.
Between two such pairs there is always a cycle without a drop, because a frame needs a start word and an SFD word
that count nothing, so the holding register is free whenever the next pair arrives. A simulation assertion checks
this. The strobe lags the counters by one cycle, or by two from a pair until the next cycle without a drop.

The two-board testbench rarely makes such pairs, so a bench of the client port alone (``make unit-client-drop``)
sends 20,000 frames with bad preambles and SFDs, aborts, flushes, enable writes and a buffer that fills, and checks
that every counted drop leaves on the strobe once, in order and with its reason.

Record order and loss
---------------------

Every source owns a holding register in front of the record FIFO: the uplink, the queue manager and each of the
eight client ports. One record per cycle enters the FIFO, chosen in this order:

* the start marker of a new capture;
* a frame record;
* a queue manager drop record;
* a client drop record, the ports taking turns from the one after the port served last;
* a loss record, when records were lost since the last one.

Eight ports that drop in one cycle are written over the next eight cycles, or more when frame records come between.
Each record keeps the cycle of its own strobe, so the ring is in time order for frame records but a drop record can
follow records younger than itself.

A record is lost when its source's register still holds the previous record, or when the FIFO is full and nothing
leaves the registers. Lost records are counted in DROPPED. A loss record with the number lost since the previous one
is written in the first cycle in which no other record waits. We put it last because a storm of drops loses records
in every cycle, and a loss record with priority would then take every free cycle and no drop record would be
written at all. The datapath never waits for the trace. Every counted drop therefore has exactly one drop record
with its reason unless DROPPED counted records as lost.

A bench of the trace alone (``make unit-trace-merge``) offers a frame every second cycle, a queue manager drop every
third and a drop from every client port in every cycle, against a stub of the HyperRAM controller that writes about
20 M records/s. A burst of 300 cycles loses client records at their holding registers but no frame record, and a
storm of 20,000 cycles fills the record FIFO. In both, every record offered must be captured or counted in DROPPED,
the loss records must add up to DROPPED, and each client port's records must stay in cycle order.

Record rate
-----------

Every frame that reaches its client port gives exactly one record, sent or dropped, so the rate follows from the frame
rate of the client wire. A frame of n bytes occupies n + 20 bytes of line time (preamble, SFD and the 12-byte gap).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Frames on all eight ports at line rate
     - Records/s
     - MB/s
     - History in 8 MiB
   * - 64 bytes, sent or dropped
     - 11.9 M
     - 95
     - 88 ms
   * - 35-byte runts, the shortest that capture keeps up with
     - 18.2 M
     - 145
     - 58 ms
   * - A frame that ends after its SFD
     - 50.0 M
     - 400
     - 58 ms, with losses

At 64 bytes a port delivers 125 MB/s / 84 bytes = 1.488 M frames/s, so eight ports give 11.9 M records/s or 95 MB/s,
and the ring holds 8,388,608 / 95.2 MB/s = 88 ms of history. Client drops do not raise this figure, because a frame
that is dropped gives its drop record instead of a frame record.

Only frames shorter than 64 bytes, which the client ports drop as runts, framing or receive errors, give more
records. Capture keeps up with every port at line rate down to frames of 1e9 / 18.2 M − 20 = 35 bytes. A frame that
ends straight after its SFD takes 20 bytes of line time, which is 6.25 M records/s per port, 50 M/s in all and 1.28
records per core cycle. A PHY that sends even shorter bursts can go higher still. The worst case is therefore set by
the trace, not by the ports: one record per core cycle (39 M/s) enters the FIFO and capture writes 145 MB/s (18.2 M
records/s). Records beyond that are lost and counted, and the ring fills at the write rate and holds 58 ms.

HyperRAM writes
---------------

Records are written in bursts of up to 16 (128 bytes) that never cross a multiple of 16 records. A burst starts when
enough records wait to reach the next multiple of 16, or when records have waited 4,096 HyperRAM cycles (41 µs). A
16-record write keeps CS# low for 83 clocks and is followed by at least 5 clocks with CS# high, so capture alone
writes 128 bytes every 88 clocks, 145 MB/s at 100 MHz. This rests on the HyperRAM timing assumed in the trace
register description. Readout bursts are served only when no capture burst is ready, and a burst in progress is never
cut. A 16-record read keeps CS# low for 85 clocks plus the read round trip, which is one clock in the testbench and
can be two on a board, or 112 when words are missing and the burst is padded, so capture waits at most 0.9 µs (1.17
µs after a short read), about 11 (14) records at the highest frame record rate. The record FIFO holds 1,024 records,
which takes about 50 µs to fill in the worst case above.

Note that a readout takes HyperRAM time from capture. At the USB FIFO's 60 MB/s a read burst of 16 records (90
clocks with the gap) comes every 213 clocks, and capture gets the remaining 123 clocks, 22 records or 84 MB/s. A
readout while eight ports carry 64-byte frames at line rate therefore loses records, which DROPPED counts.

These burst lengths are measured at the CS# pin by a bench of the controller, its pad cells and the HyperRAM model
(``make unit-hram``). It writes two 16-record bursts back to back, reads the first back, reads the second with the
device held off so that the read is padded with zero records, and reads the second again. It checks every record and
fails on any burst length other than 83 clocks for a write, 86 for a read with the model's round trip and 112 for a
padded read.

The controller sits next to the bank 4 pins and the trace unit's HyperRAM side next to its block RAM, so every
signal between them is registered at both ends.

* The controller raises ``burst_ready`` three clocks before it can start an access, which is the round trip of a
  request. The trace unit sends one ``burst_valid`` pulse, and the controller takes it in its first idle cycle.
* The burst is chosen from sums registered a clock earlier. They cannot be stale, because nothing is in flight while
  ``burst_ready`` is high, and a simulation assertion compares them with the live values.
* The controller pulses ``write_pop`` a clock before it needs each record. The trace unit refills its head register
  three clocks after the pop, one clock before the next pop. Assertions check that every pop finds the head loaded
  and that the record dropped is the record taken.
* Read samples pass one flop before the RWDS decode. The search window and the short-read deadline move with them,
  which lengthens every read by one clock.

The write position in the trace registers is the ring index of the next record to reach the HyperRAM. Records still
in the record FIFO are not counted in it, so a host reads only below the write position, or the whole ring once it has
wrapped.

HyperRAM read calibration
-------------------------

Read data is sampled on the controller's own clock after a DELAYF, and no fixed delay closes the read window for
every device and board (*Fronthaul aggregation port: I/O timing budgets*, HyperRAM). The controller therefore finds
the delay itself, after the CR0 write that follows every reset of the HyperRAM domain and before it offers the memory
to the trace. The 128 taps cover 3.2 ns of the 5 ns byte, so it has a second degree of freedom: the DELAYF cells of
the CK and CK# pads, which move every returning byte later by their delay.

* It loads tap 0 into the nine DELAYF cells of DQ and RWDS and into the two of CK and CK#, and reads CR0 once at each
  tap from 0 to 127, moving one tap between reads. A read passes when all four words of a one-record read equal the
  CR0 value written (0x8F0F), found through the usual RWDS word alignment and within the usual short-read deadline.
* The window is the longest run of passing taps, the lower one on a tie. A run that touches tap 0 or tap 127 may go
  on beyond the range, and only the edge inside it is known.
* With a window of at least 16 taps it loads tap 0 again, moves to tap first + (length − 1) // 2 and raises
  ``memory_ready``, with CK undelayed. The margin left at each edge is then at least 7 taps less the drift after
  calibration.
* Otherwise it moves both CK delays to 24 taps (0.6 ns), while CK is idle, and sweeps taps 0 to 127 a second time
  in the same way. A run of the first sweep does not go on into the second. A run of the second sweep longer than
  every run of the first, and of at least 16 taps, is the window; the controller moves to its middle as above and
  keeps CK delayed by 24 taps for every access until the next calibration. The write hold at CK is then 0.6 ns
  shorter, which the write window of the I/O budget allows.
* With no run of 16 taps in either sweep the calibration fails. ``memory_ready`` stays low, the DELAYF of the data
  stays at tap 127, CK stays delayed and the controller waits for a new request. The window fields then show the
  longest run of both sweeps and the sweep in which it was found.

With the window of one part assumed in the I/O budget (84 taps) the first sweep leaves no run of 16 taps at 19 of
the 200 tap positions that the read round trip can take on the byte, and the second sweep finds one of 21 to 39 taps
at each of them, so every round trip calibrates. A calibration that fails is still possible, without a memory or with
a part that leaves no window at all.

The sweep and the move to the chosen tap take 46 to 49 µs in the bench (128 reads of about 36 clocks each), and 95
µs when the second sweep is needed, so the HyperRAM is ready about 200 µs, or 250 µs, after its domain leaves reset.
A calibration that fails takes 93 µs with a device that answers and 121 µs with none, whose reads end at the
short-read deadline. Calibration reads never reach the trace side. While ``memory_ready`` is low, for the calibration
after a reset, for a failed calibration and for one started by software, the trace treats the HyperRAM as in reset. No record enters the record FIFO, each source's holding register keeps
its first record, every later record is counted in DROPPED, and a trace read is refused. Records already in the
record FIFO or a holding register wait there and are written once a calibration succeeds, so no record is ever read
back wrong.

A write to CALIBRATION starts a new calibration. The core side stops taking records and readouts at once and holds
them off until ``memory_ready`` has fallen and risen again. The controller finishes the access in progress, lowers
``burst_ready``, takes any request still on its way in the next three clocks and then sweeps. The write is refused
while a readout streams, because that readout would otherwise wait for the memory. The request crosses as a toggle,
so a core reset that clears the toggle also starts a calibration, which does no harm because a core reset disables
capture.

CALIBRATION shows the window edges, the tap in use, a running bit, the failed bit and whether the window belongs to
the second sweep (CK delayed), copied from the HyperRAM side with the write position. The bench of the controller
(``make unit-hram``) checks every tap's result of both sweeps, the window, the tap and the CK delay against the
figures of the HyperRAM model: a calibration with no window and one with a 12-tap window that must fail in both
sweeps, one with the device held off that must fail, a recovery from the failed state and a second calibration with
the model's CK to DQ figures moved by 2 ns. It then gives the model the 84-tap window of one part and moves the read
round trip in 25 ps steps over all 200 positions of the byte. Every position must calibrate with a window of at
least 16 taps, in the first sweep or in the second as the model predicts, and read back 16 records; a build without
the second sweep must fail the 19 positions where the first finds no run of 16 taps.


Host byte protocol
==================

The host bridge talks to a synchronous byte-wide USB FIFO at 60 MHz. It reads one request, carries it out and sends
the whole response before it reads the next byte, so requests are served strictly in order and the bytes of later
requests wait in the USB FIFO. Register addresses and data are sent most significant byte first, and trace records
least significant byte first.

.. list-table:: Requests
   :header-rows: 1
   :widths: 12 16 24 48

   * - Code
     - Request
     - Bytes after the code
     - Response
   * - 0x57 (W)
     - register write
     - a1 a0 d3 d2 d1 d0
     - status
   * - 0x52 (R)
     - register read
     - a1 a0
     - status, d3 d2 d1 d0
   * - 0x54 (T)
     - trace read
     - r2 r1 r0 n1 n0
     - status, then n records of 8 bytes when the status is 0x00
   * - any other
     - none
     - none
     - 0x02

The address a1 a0 is the byte address on the register bus, and d3 d2 d1 d0 the 32-bit data, d3 holding bits 31:24.
Bits 19:0 of r2 r1 r0 give the first ring index r, and n1 n0 the record count n. A trace read returns records r to
r + n − 1, modulo 2^20, each as 8 bytes from bits 7:0 to bits 63:56.

.. list-table:: Status byte
   :header-rows: 1
   :widths: 12 88

   * - Value
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - The register access completed with an error, or the trace read was refused (n = 0, HyperRAM not ready or
       another readout streaming), or the core domain was reset while the request was in flight.
   * - 0x02
     - unknown code. The byte is consumed, and the next byte starts a request.

The reasons for a register error are listed with the global registers in the interface description. A register read
that fails still sends four data bytes, all zero. A refused trace read sends its status byte alone. An accepted trace
read always sends n records, and records that the HyperRAM side can no longer supply, because its domain was reset,
arrive as zero.

After the last byte of every response the bridge pulls SIWU# low for one USB clock, so that the USB FIFO sends the
response to the host at once instead of waiting for its latency timer.

* A request sent while the core domain is in reset waits at the USB side, because the command crossing reports full,
  and it is served once the core is out of reset.
* When the core domain is reset while a request is in flight, the USB side completes the response alone, with status
  0x01 and zero bytes for the data and for the remaining records, so the host keeps its place in the byte stream.
* A write that resets the core through SOFT_RESET is answered first, because the reset pulse comes 64 core cycles
  after the write.
* When the USB domain is reset, a request in flight completes on the core side and its answer is discarded. The bridge
  then waits for a code byte.

A request that stops partway is dropped once no byte of it has come for 32,768 USB clocks (546 µs at 60 MHz). The
bridge sends nothing for it, counts it in HOST_TIMEOUTS of the global registers and reads the next byte as a code
byte. A host that has lost its place in the byte stream therefore sends nothing for 0.6 ms and then starts a new
request. Bytes of a request that resumes after its time-out are read as codes and answered with 0x02, unless one of
them happens to be a code, so a host must not pause inside a request for as long as the time-out. The time-out spans
more than four USB 2.0 microframes of 125 µs, so a request that the host sends in two bulk transfers in successive
microframes still completes. The time-out event reaches the core as a level held for four USB clocks (66.7 ns), more
than two core cycles, through a two-flop synchronizer, and the core counts its rising edge.

A trace read gets the HyperRAM cycles that capture leaves. The USB FIFO carries at most one byte per USB clock.

The FIFO pins are registered in the pad cells. RXF#, TXE# and read data are taken on the falling edge of the USB
clock, half a clock after the FIFO launches them, and the bridge logic reads these registers at the next rising
edge. OE#, RD#, WR#, SIWU#, the data outputs and the data enable leave pad registers on the rising edge. Each of the
strobes and the data byte is computed once as a next value and stored twice, in the pad register and in a slice
flop that the bridge logic reads, because a pad register cannot feed the fabric. The byte protocol and its handshake
are therefore the same as with pins sampled at the rising edge: a byte counts on an edge where the RD# register
and the RXF# taken half a clock earlier are both low, or where the WR# register and the TXE# taken half a clock
earlier are both low, so no byte is taken twice or lost when the FIFO runs empty or full in the middle of a
transfer. The cost is the half clock (at least 7.5 ns) for the logic behind the input registers. nextpnr checks
that path against a full clock, so its margin is taken from the bridge routed alone (I/O timing budgets, USB FIFO).


Registers
=========

The register bus runs on core/4 in silicon. On the prototype that divider becomes ``reg_phase``, high one core cycle
in four, and each register port takes it at its boundary. A unit samples a request only in a cycle with
``reg_phase`` high and answers in a later such cycle. All register ports are in the core domain. Unit bases, the bus protocol, counter rules and the register tables are in the interface description.

The decoder waits for an acknowledge for at most ACCESS_TIMEOUT register phases, 1,024 phases (105 µs on the
prototype) after reset. The longest access that a unit answers is a RESULT read of the MDIO master, which waits up to
1,040 core cycles, 260 phases, for its frame. Every other unit answers within 20 phases, the trunk LVDS units
included, whose crossing to the link clock gives up after 64 core cycles. An acknowledge that comes after the decoder
has given up, because of the time-out or because the unit's domain entered reset, is discarded and counted, and the
next access to that unit is held until it has come. This keeps a late acknowledge from being taken as the answer to
the next access to the same unit.

The client ports, the RGMII bridges, the uplink and the queue manager keep their event counters in counter banks
(``fap_counter_bank``). A bank holds its counters in distributed RAM with one read port and updates them in turn from
a small pending count per counter. A register access takes the read port for one cycle and adds the pending count on
the way out, so a read is exact and returns the value before that cycle's event. A clear writes zero and keeps the
event of the clear cycle, so an event in that cycle leaves the counter at 1. The other units use one ``fap_counter``
per counter with the same rules.


Resets
======

Each clock domain has a reset of its own, asserted asynchronously and released on the third edge of its own clock. A
port whose logic is in reset accepts no transfer. The reset pin resets all domains. The eight RGMII transmit sides
share the 125 MHz clock and one reset. Each RGMII bridge passes its receive reset through a synchronizer of its
own next to its pins, so its receive logic leaves reset three edges after the domain does, and the domain reset
loads only that synchronizer. The transmit side synchronizes the clock unit's reset request itself, in three flops
next to the TXD0 pin, and leaves reset on the third edge, as the domain does. The HyperRAM controller and the trace unit's HyperRAM side
each take the HyperRAM domain reset through three flops of their own as an active-high value, so their logic leaves
reset three edges after the domain does. SOFT_RESET in the global registers holds domain d in reset while its bit d is 1,
except for the core and USB bits, which send one pulse 64 core cycles after the write.

.. list-table::
   :header-rows: 1
   :widths: 12 18 26 26 18

   * - Domain
     - Reset by
     - Its ports while in reset
     - What other domains see
     - After release
   * - core
     - reset pin, PLL A unlock, SOFT_RESET bit 0 (a pulse of 8 core cycles)
     - Every crossing FIFO blocks at the core side. The RGMII receive bridges discard the frames in progress, and the
       transmit bridges see their FIFOs empty. The trunk transmit FIFO is empty, so the link sends fill blocks and
       markers and stays trained, and each frame cut by the reset is closed with a stomp block of its kind. Received
       trunk blocks are discarded. Host requests wait at the USB side.
     - The far board sees fill blocks and at most one stomped frame of each kind. The HyperRAM keeps its contents and its write
       position.
     - All core state returns to reset values. ``now`` restarts at 0, all ports are disabled, buffers and queues are
       empty, the destination table is invalid and the trace is disabled. The queue manager takes 1,024 cycles to
       build its free list before ``qm_accept`` rises.
   * - rgmii_rx p
     - clock monitor p (clock lost or at the wrong rate), SOFT_RESET bit 2 + p
     - The FIFO reports empty to the core and raises ``rx_flush``. Register accesses to bridge p complete with an
       error.
     - Client port p drops the frame in progress and counts it in FLUSHES. Nothing else changes.
     - Reception starts at the next frame start after the FIFO handshake, once the port is up.
   * - rgmii_tx
     - PLL A unlock, SOFT_RESET bit 1
     - ``tx_ready`` is low on all eight ports. TXC keeps running and the pins change only on its edges. TX_CTL
       goes low a few clocks after the reset asserts, which cuts the frames on the wire. If PLL A loses lock,
       TXC stops and the pins hold their level until it returns.
     - The downlink transmitters wait, and their queues fill and then drop for no room. The uplink is unaffected.
     - Each bridge discards words up to the next frame start, so a cut frame is not resumed.
   * - trunk_tx
     - PLL B unlock, SOFT_RESET bit 10, the start-up of the transmit edge clock group
     - The lanes and the forwarded clock stop. The FIFO from the core reports full, and the uplink's words are
       discarded and counted in WORDS_LOST. Register accesses to the transmit unit complete with an error.
     - The far receiver sees its clock stop and retrains when it returns. The local uplink does not wait.
     - Markers restart. Words of a frame cut by the reset reach the far receiver without a start word and are ignored
       there.
   * - trunk_rx
     - clock monitor 8 (forwarded clock lost), SOFT_RESET bit 11, the restart of the receive edge clock group
     - The FIFO reports empty to the core, ``core_flush`` is high and ``link_up`` is low. Register accesses to the
       receive unit complete with an error.
     - The downlink drops the frame in flight and counts it in DROP_ABORT. Frames already queued are still sent.
     - Training (see Trunk link), then frames from the next start word.
   * - hram
     - PLL B unlock, SOFT_RESET bit 12
     - CS# is high. The record crossing reports full to the trace, which counts the lost records in DROPPED.
       Register accesses to the trace complete with an error.
     - A trace read in progress completes with zero records, counted in READ_FAULTS. Scheduling is unaffected.
     - RESET# is pulsed, the HyperRAM is configured and its read delay calibrated again (about 200 µs,
       250 µs with the second sweep). The write
       position returns to 0 and the history is lost.
   * - usb
     - clock monitor 9 (USB clock lost), SOFT_RESET bit 13 (a pulse)
     - The USB FIFO strobes are inactive and the data pins are released.
     - A register request in flight completes on the core side and its answer is discarded. Capture continues.
     - The bridge waits for a code byte.

The core pulse is stretched by the clock generator, which runs from the board reset alone, so a core reset that
software asks for always ends. The USB bit cuts the host off from the register bus only for the length of its pulse.

Crossing FIFOs
--------------

Each crossing is a ``fap_async_fifo`` or a ``fap_sync`` with a handshake. A crossing FIFO resets as a unit, because a
reset of one side alone would leave the other side's Gray pointer in place and replay stale words as frames.

* The side that is reset raises a clear request, synchronized to the far side, and holds its pointer.
* The far side blocks its interface first (the reader reports empty, the writer full), clears its pointer
  synchronously and acknowledges.
* The side that was reset clears its own pointer synchronously once it sees the acknowledge, and its request falls a
  cycle later. The acknowledge then falls (a four-phase handshake). The far side samples the pointer and the request
  through separate synchronizers with no order between them, so the pointer must not move before that side is blocked.
* The pointers have no reset of their own. The handshake that follows every reset, power-up included, clears both,
  and a reset from the far clock would otherwise reach a pointer flop without a synchronizer.
* The reader reports empty and the writer full until both sides are out of reset and the handshake is done.
* ``rd_flush`` and ``wr_flush`` are high while the handshake runs, and ``rd_flush`` tells the reader's logic to drop a
  partial frame.

If the far clock is stopped, the handshake completes when that clock returns.

Zero-delay simulation never shows the order of the two synchronizers, so ``make unit-fifo`` runs the cell alone
with a bench model of ``fap_sync``. The model delays every input bit by its net delay plus up to 0.04 ns, and its
first flop takes the old or new value at random when the bit changes within 0.15 ns of the edge. The request and
acknowledge nets are 0.5 ns slower than the pointer nets, or 0.03 ns as routed on the trunk receive crossing, or
0.5 ns faster. Each side is reset alone at 91 offsets from 1 ns after to 3.5 ns before a far edge, with the FIFO
empty, part full and full and the far side trying to transfer. Then both sides are reset within 3 ns of each other.
The runs cover the writer faster, the reader faster, clocks about 0.1% apart and a depth of 4, as in the command
FIFOs. The bench fails a run on any of these:

* a word popped twice or out of order, or lost behind a later word that the writer accepted with no flush between
* a word older than the last reset, popped after the reader has seen ``rd_flush`` or its own reset
* ``rd_valid`` and ``rd_flush`` high together, or a transfer in reset or in the first cycle after a release
* no new word within 64 cycles of the slower clock after a release
* a FIFO that does not come back empty after a reset of both sides, or then takes more or fewer words than its depth

``make unit-fifo-planted`` builds a copy of the cell whose side in reset clears its pointer asynchronously again,
and it must fail.

First cycles after a release
----------------------------

Every side of a crossing FIFO starts the clear handshake when its own reset flops release, so a transfer offered in
its first cycle is never accepted, whatever the far side does. The handshake needs two synchronizer stages each way
and ends 7 to 16 cycles of the released side's clock after the release. Words that the logic behind a port offers
until then are handled as while the port was in reset: the trunk transmit FIFO's writer counts them in WORDS_LOST,
and the RGMII receive logic and the client ports drop the partial frame.

The register decoder sees the reset of each domain other than the core through a two-flop synchronizer on the core
clock. An access that it samples at the first or second core clock edge after the domain's reset flops release
completes with an error. From the third edge on it is served. The decoder issues an access only in a ``reg_phase``
cycle, one core edge in four. Its phase divider restarts with the core, so after a core reset the first register
phase is the fourth core edge, and no access is issued sooner. A host request that waited through a core or USB reset
is taken as soon as the command crossing opens.

We measured these in reset_core and reset_domains, where the testbench logs each release with the cycles that follow
it. Cycles are counted in the clock of the released side, and cycle 1 is the first edge at which its logic runs. To
reach the first core edges with a register access, the testbench puts a read of the unit to the decoder in the cycle
after the decoder performs the release write, by forcing the request lines of the host bridge, which is idle then.
The host path itself puts at least 13 core edges between the release write and its next access.

.. list-table:: First cycles after a release (board A)
   :header-rows: 1
   :widths: 14 28 13 15 30

   * - Domain
     - Side watched
     - Handshake ends
     - First transfer
     - Register access after the release
   * - core
     - core side of all 24 crossings
     - cycle 7 or 8
     - cycle 8 to 16
     - the SCRATCH read that waited leaves the command crossing in cycle 9, is issued at core edge 12 and is
       served
   * - rgmii_rx 1
     - write side of the receive FIFO
     - cycle 13
     - cycle 858, the next frame start
     - RX_PREAMBLE_ERRORS read at core edge 2, refused; at edge 14, served
   * - rgmii_tx
     - read side of the eight transmit FIFOs
     - cycle 16
     - cycle 19 on the ports with a frame waiting
     - no register unit in this domain
   * - trunk_tx
     - read side of the transmit FIFO
     - cycle 13
     - cycle 16
     - STATUS read at core edge 1, refused; at edge 13, served
   * - trunk_rx
     - write side of the receive FIFO, once training releases the link side
     - cycle 12 or 14
     - cycle 552, after training
     - STATUS read at core edge 2, refused; at edge 14, served
   * - hram
     - read side of the record and command FIFOs
     - cycle 12
     - cycle 20,059, the first record after the release
     - CONTROL read at core edge 1, refused; at edge 13, served
   * - usb
     - write side of the command FIFO, read side of the response FIFO
     - cycle 10
     - cycle 10, the request that waited
     - the SCRATCH read that waited is served

In none of these was a transfer accepted in the first cycle, and every access was refused or served as the rule
above gives. In these cases the logic offers a transfer in the first cycle only on the read side of the rgmii_tx
transmit FIFOs, the hram record and command FIFOs and the trunk_rx token FIFO.

Forced first cycles
~~~~~~~~~~~~~~~~~~~

The first_cycle and first_cycle_rx cases reach the first cycles that traffic alone does not. Each of board A's
domains is held in reset
by forcing its SOFT_RESET bit into the clock unit, so the testbench chooses the core edge of the release. Three
things are placed against each release:

* A frame word. The release waits until a frame is in progress at the unit: 1 µs into a 1522-byte frame at RX_CTL
  for an RGMII receive port and for the core, a data word waiting at an RGMII transmit FIFO (the reset is asserted
  inside a frame for this), a data word early in a frame at the trunk transmit FIFO, and a frame early on the far
  board's uplink for the trunk receiver. The first cycle of the unit's own reset flops is logged with the word seen
  there.
* A FIFO request. The write or read request of one side of a crossing FIFO is forced high while that side is in reset
  and held through its first cycle and the clear handshake. It is withdrawn in the cycle before the FIFO would take
  it, so that no made-up word enters the datapath, and the cycle in which the FIFO is first ready is logged.
* A register read. The release is moved by one core edge per attempt, counted from a register phase, until the
  third core edge after it is a register phase, and the read is put to the decoder so that it is issued on that
  edge. At most 16 attempts are made. After a core reset the read is taken at edge 3 and issued at edge 4, the first
  register phase.

The case fails if a frame word is missing in the first cycle, if a forced request is missing there or is taken
before the handshake ends, if a FIFO is not ready within 64 cycles of the release, or if a read is issued on another
edge, is refused or returns another value than the one given below. A change of reset timing therefore makes the case
fail rather than pass without reaching the cycle. Loss and counters are checked as in the other reset cases.

.. list-table:: Forced first cycles (first_cycle and first_cycle_rx, board A)
   :header-rows: 1
   :widths: 11 35 26 28

   * - Domain
     - Frame word in the first cycle, and outcome
     - FIFO side forced, first ready cycle
     - Read on the first served edge
   * - core
     - RX_CTL high on port 1. The RGMII receive FIFOs report empty until their handshake ends, the ports are
       disabled until the board is configured again, and frames that start before then are counted in DISABLED.
     - write side of the trunk transmit FIFO, of port 0's transmit FIFO, of the readout command FIFO and of the host
       response FIFO: cycle 7 (transmit FIFO 0) or 8
     - SCRATCH, taken at edge 3, issued at edge 4, reads 0
   * - rgmii_rx p (each port alone)
     - RX_CTL high in the first cycle of the receive logic, inside a frame. No word of that frame is written, the
       client port has dropped its part at the reset and counted it in FLUSHES, and the next whole frame is
       accepted.
     - write side of port 1's receive FIFO: cycle 13
     - bridge STATUS at edge 3, port number right, bit 5 (receive FIFO flushing) still 1
   * - rgmii_tx
     - A data word waiting at a transmit FIFO. The bridge discards words up to the next frame start, so the rest of
       the cut frame never reaches the pins.
     - none forced, the read side is offered a transfer by traffic
     - bridge 0 STATUS at edge 3, port number right
   * - trunk_tx
     - A data word of a frame at the transmit FIFO. The FIFO refuses it and WORDS_LOST counts it, and the far
       receiver retrains and ignores the words that arrive without a start word.
     - read side of the transmit FIFO: cycle 11
     - CONTROL at edge 3, reads 0
   * - trunk_rx
     - A frame in progress on the far board's uplink. The link trains first, the receive FIFO's write side stays in
       reset until training releases it, and frames pass from the next start word.
     - write side of the receive FIFO, in the first cycle after training: cycle 11
     - STATUS at edge 3, link_up 0
   * - hram
     - no frames
     - write side of the readout response FIFO: cycle 12
     - trace CONTROL at edge 3, capture enable 1
   * - usb
     - no frames
     - write side of the command FIFO: cycle 10; read side of the response FIFO: cycle 10
     - SCRATCH at edge 3, the value written before the reset

The trunk receive side of the core (receive FIFO read side and token FIFO write side) is not forced, because both
requests are one net and a forced pop would also return a token. The core side of the RGMII receive FIFOs is not
forced either, because its read request is the FIFO's own valid output.


Clock loss and recovery
=======================

A clock monitor in the core domain watches each external clock. The watched domain advances an 8-bit Gray count once
every eight of its edges, on a reset that only the reset pin asserts. The core synchronizes the count and takes its
difference over windows of 128 core cycles (3.28 µs). The expected count is 128 × f / (39.0625 MHz × 8), rounded
down, and a window is in range within expected/8 + 1 of it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Expected count per window
     - In range
     - On loss
   * - ``rgmii_rx`` p, 125 MHz
     - 51
     - 44 to 58
     - domain rgmii_rx p held in reset
   * - ``trunk_rx``, 85.714 MHz, the receive CLKDIVF output
     - 35
     - 30 to 40
     - domain trunk_rx held in reset, link down
   * - ``usb``, 60 MHz
     - 24
     - 20 to 28
     - domain usb held in reset

A clock is lost after one window out of range, so loss is seen within two windows (6.6 µs). It is present again
after 16 windows in range in a row (52.4 µs), and then its domain is released. A PHY that links at 100 Mb/s or
10 Mb/s gives 25 or 2.5 MHz and keeps its port down. The oscillator has no monitor. Its loss unlocks both PLLs, and the
PLL lock signals hold the core, rgmii_tx, trunk_tx and hram domains in reset until lock returns.

The trunk monitor watches the divided clock of the receive edge clock group, not the forwarded clock itself. While
that clock is lost, the receive edge clock group (ECLKSYNCB, CLKDIVF and the IDDR71B gearboxes) is stopped, reset and
restarted every 4,096 core cycles (105 µs), so that the divider runs again soon after the forwarded clock returns and
the monitor can see it.

Recovery stays well inside 10 ms. An RGMII port is back 52 µs after its clock returns. The trunk waits for the next
restart (at most 105 µs) and 16 good windows (52 µs), then trains in 1.36 ms at most per attempt, so seven attempts of
the longest kind still fit. The core clock and the other ports do not notice either event.


Mode changes
============

* Port enable is sampled at each frame's start word. Enabling takes effect at the next frame start. Disabling lets
  the frame in progress finish, and frames already stored are still sent. Enable applies to the receive side only, and
  the downlink sends to a port whatever its enable.
* A class write is accepted only while the port is quiet and the value is 0, 1 or 2, and a change to or from
  midhaul also needs the port's queue manager queue idle (see Midhaul, Mode changes). Quiet means that the port is
  disabled, receives no frame and has an empty ingress buffer, and that the downlink holds no frame for it and, for a
  backhaul port, has room in its shared pool for one more reserve. The status bit quiet shows that state. A class
  write at any other time completes with an error and changes nothing. Without the receive side of this rule,
  backhaul frames still waiting in a port switched to fronthaul would enter the hold line and delay other ports'
  fronthaul beyond the bound. Without the downlink side, a port switched to fronthaul would find its 12-page reserve
  taken by backhaul and its queue still holding backhaul frames, and its fronthaul frames could be dropped as no room
  until those had left.
* A destination table entry reaches lookups 7 cycles after its command when the table's update engine is idle, and
  within 348 cycles whatever the lookup rate, plus 9 cycles for each repair of a failed lookup in that time. Every lookup sees either the old entry or the new one
  whole, and a frame keeps the port chosen by its lookup. The derivation is given with the trunk receive registers.
* The downlink charges each frame under the class of its port at the frame's start word, and returns its pages under
  the same class. A class write accepted while a frame for the port is being admitted therefore never corrupts a
  frame, and the room kept by the class rule covers the frames admitted under the old class.
* A write to a queue cap, the head age limit or a downlink cap applies from the next decision. A frame already
  admitted is never cut.
* After reset all ports are disabled and set to backhaul, so their class can be set before traffic starts.


Errors and drop counters
========================

A drop is counted where it happens, by the counters named below, which are 32-bit and saturating. Their registers are
in the interface description.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - Unit
     - Counters
     - Counted per
     - Trace
   * - client port
     - FCS_ERRORS, RUNTS, OVERSIZE, CLIENT_ERRORS, FRAMING_ERRORS, CLASS_REFUSED, BUFFER_FULL, DISABLED, FLUSHES,
       DESC_UNCORRECTABLE (backhaul)
     - port
     - drop record
   * - RGMII bridge
     - RX_OVERFLOWS, DOWN_DROPS, RX_FLUSHES, TX_UNDERRUNS
     - port
     - none
   * - queue manager
     - DROP_p_r for the reasons CAP, FULL, AGE (unplaceable backhaul, late midhaul head) and UNCORRECTABLE
     - port and reason
     - drop record
   * - trunk receive
     - DROP_FCS, DROP_ERROR, DROP_RUNT, DROP_OVERSIZE, DROP_MISS, DROP_ABORT, DROP_MH_ABORT, DROP_MH_ORPHAN
     - unit
     - none
   * - trunk receive
     - DROP_NO_ROOM
     - destination port
     - none
   * - trunk LVDS transmit
     - WORDS_LOST (core words, not frames)
     - unit
     - none
   * - trace
     - DROPPED (records)
     - unit
     - loss record

Besides drops, the uplink counts the frames sent with err set (STOMPED), the ingress buffers' corrected and
uncorrectable reads per port and the hold line's, the queue manager and the downlink count their own buffers' errors,
the client ports count their descriptor errors, the queue manager its link and ring errors, and the LVDS receiver
counts check code failures, missed markers and retraining. A backhaul frame lost to its descriptor is counted only
in DESC_UNCORRECTABLE of its port.

An uncorrectable word does not move a fronthaul slot. The frame is marked, sent and dropped by the far receiver. A
register access with an unknown address or a refused write completes with an error and changes nothing.


Verification
============

The top-level testbench (``tb/fap_tb_top.sv``) joins two complete device tops, board A and board B, over a cable
model that gives every lane its own delay, with up to 2 bit times of skew between lanes by default. Each board has
eight RGMII PHY models with drifting clocks, a HyperRAM model and a USB host model. The ECP5 I/O, clock and PLL
primitives are behavioural models in ``sim/ecp5/`` and belong to the testbench.

Between each PHY model and the device, a board model delays RXC by 2.25 ns, the middle of the assumed insertion of
the primary network. For 0.568 ns after every RXD or RX_CTL edge (the IDDRX1F setup plus hold) it shows each bit at
its old or new level at random, and it delays RXC by the 0.215 ns hold time on top, so a sample that violates the
cell's window after the DELAYF takes either level. The cell models themselves have no window.

A case in ``tests/cases/tb/`` sets the port classes, the traffic streams, register writes and events (stopped PHY
clocks, cable pulls, class and enable writes). ``scripts/run_tb.py`` builds the testbench with Verilator, runs the
case and checks its log with the scoreboard and the reference model of the scheduler (``tb/ref_model.py``). The model
places every fronthaul frame from its observed stamp and arrival and replays every backhaul decision from the observed
queue state. It also checks order and content, the counters against the frames sent and, where the case reads the
trace back, every trace record against the trunk. WORDS_LOST of the trunk transmit bridge must read 0 on every board
whose trunk_tx domain the case does not reset.

The core probe logs the queue heads as the scheduler sees them (``qh_valid``, ``qh_words``, ``qh_order``,
``qh_midhaul``, ``qh_young``, ``qh_held`` and ``qh_due``) whenever they change, every commit with its
``qm_commit_split``, every nonzero ``qm_mh_slot``, the cycle and order number of every frame the queue manager
stores, and BACKHAUL_SPLIT_WAIT at each release of the core and at each write that reaches the queue manager. The
model derives the due flag of every backhaul head itself, by the rule of Split backhaul, Split wait, and compares
the logged ``qh_due`` with it only as a check. From these the model replays the decision of every cycle in which a
commit is allowed, from the heads of the cycle before: the oldest midhaul head, the yield to the oldest fitting
backhaul head while that midhaul head is young, the oldest backhaul head once it is due (whole if it fits, split
otherwise, nothing while the gap is zero), or the oldest fitting backhaul head. A commit in another cycle, a missed
commit, a different port and a split where the model sends the frame whole, or the reverse, are all errors, and a
backhaul frame may leave with kind 3 only from a split commit. For midhaul and split frames, the kind 3 frames, it
also checks that:

* the words of a frame committed in cycle t take every free slot from t + 2 on, so kind 3 frames abut,
* a free slot inside a kind 3 frame is left idle only as the forced idle slot, the first free slot at least 1,024
  cycles after the idle word before it, and no kind 3 word takes that slot,
* only one backhaul or midhaul frame is open at a time, each whole backhaul frame is followed by its idle word and a
  split frame by none,
* every kind 3 slot is announced on ``qm_mh_slot`` in each of the three cycles before it from the cycle after the
  commit on, and every announced slot carries a kind 3 word,
* every midhaul delay from stamp to egress lies at or below the design's worst case W_MH(F, M) and the target
  Bound_MH(F, M), with F and M counted from the ports that the case ever sets to each class.

A case can also ask for the abut check (``midhaul_abut``, for both boards or a list of boards). It judges each
midhaul frame N that follows a midhaul frame P among the non-fronthaul frames of the trunk, and takes N as waiting
when all of these hold:

* N comes right after P in enqueue order,
* no backhaul frame, whole or split, is in the queue manager between N's enqueue and its commit, so no backhaul
  head read can come first,
* N was stored at least 4 + k + 6 cycles before the first cycle that allows its commit, the cycle two before the
  first slot after P's last word that is neither a fronthaul slot nor the forced idle slot. The 4 cycles take its
  descriptor into the head, k counts the other queues that held a stored frame at N's enqueue, at most 7, whose ring
  reads may come first, and the 6 are the read-ahead of Midhaul, Queue manager (a read under way, the pick, words 0
  and 1 and the cycle in which the scheduler sees the head).

A waiting frame must start in the first slot after P's last word that is neither a fronthaul slot nor the forced
idle slot. A frame of P's own queue cannot show as a head in the cycle after P's commit, so it may start as late as
the fifth slot after that commit. Every other slot left idle is an error that names both frames and the slots
lost. A frame stored later may lose slots, because it is not yet in. The check reports
the frames it judged (``abut_checked``), and a case sets their minimum with ``require``.

The model's unit tests (``tb/test_ref_model.py``) run it on logs of a small scheduler written apart from it from
the same rules, and on edited copies of those logs that it must reject. ``make model-planted`` runs them on two
copies of the model without the split wait, one that takes every backhaul head as due once it is valid and one that
ignores the logged BACKHAUL_SPLIT_WAIT for its reset value, and passes only if the tests fail on both.

The counters MH_FRAMES, MH_CUTS, YIELDS, FORCED_IDLE and MH_LATE_p of the uplink must equal the model's counts since the
last core reset, MH_LATE_p taken against the MIDHAUL_BOUND that the case writes, and a split frame counts in none of
them. In every case BH_FRAMES must equal the backhaul frames sent whole or split and SPLITS_p the split frames of
port p. RX_KIND3_FRAMES of the far receiver must equal the midhaul and split frames sent, less those a link event may
have taken. DROP_KIND3_ABORT and DROP_KIND3_ORPHAN must read 0 unless a link event or a core reset can explain them,
or the case gives their value. Where the case reads the trace back, every split frame must have its record of class
3, with the fronthaul frames that cut it in the gap field. At the end of a case with a
midhaul port, every downlink page must be free (POOL_STATUS), every queue of the queue manager idle with no word
allocated to midhaul (MIDHAUL_STATUS, FREE_WORDS 2048), and without a link event CHECK_FAILURES must read 0 and
RETRAINS at most 1 on both boards. A midhaul port may drop no frame unless the case allows it.

DROP_NO_ROOM of every downlink port must read 0 unless the case allows drops there. A case allows drops of one port
and reason in ``drops_allowed``, as at most a count (``"b4.no_room": 5``) or within a range
(``"a4.unplaceable": [1, 10]``), and the counter must then lie in that range. The reasons are those of the client
port (``buffer_full``, ``disabled``, ``desc_uncorrectable``), of the queue manager (``cap``, ``full``,
``unplaceable``, ``uncorrectable``) and of the downlink (``no_room``). A port named in ``no_drop`` may then lose
the frames that its allowed drops account for, those for room counted at each of its destinations. A case requires
split frames through ``require``, for a board (``"a.split": 9``) or for one port (``"a.split4": 9``).

Every case runs with a watch bound into each gated unit (``tb/fap_tb_gate_binds.sv``). In each cycle in which the
unit's gate is closed, the watch fails the run if any of the unit's gated flops changes or any of its memory ports is
enabled. It also logs the first close and the first reopen of each gate after the traffic start, which a case can
require. ``make gate-watch-check`` fails when a flop clocked by a unit's gated clock is not named in a watch bound
into the unit, and it rejects the watches of release 1.0, which miss the queue manager's midhaul state.
``make gates-planted`` clocks the queue manager's yield flag without the gate enable in a copy of the tree
and passes only if the queue manager's watch then fails mh_bound_65x4. The flag falls with the age of the last
midhaul head after the gate has closed, so the fault shows within the case.

The USB host model runs the FIFO on its own clock and gives the device that clock 3.0 ns later, which stands for
the board, the pad and the primary network. It launches RXF#, TXE# and read data 7.15 ns after its rising edge by
default (a setting from 1.0 to 7.15 ns) and drives random values on them from 1.0 ns after the edge until then. It
also drives the data bus with random values from OE# falling until the clock to output after the first edge that
sees OE# low. A device that samples these pins at its own rising edge, inside that window, therefore takes wrong
flags and bytes. The model fails the run when OE#, RD#, WR# or write data change less than 8 ns before its edge. In
a zero-delay simulation the device outputs always change at the insertion delay after the edge, so the output setup
check catches logic that drives a pin combinationally from a FIFO output, not a slow output path.

The testbench is built with ``FAP_LVDS_SIM_MARKER_BLOCKS=128``, which shortens the marker period to 128 blocks
(275 link cycles) in simulation only, so that the links train quickly. The image always uses 1,024 blocks, and
simulated training times are not those of the image.

The trace ring has a testbench setting of its own. A case that gives ``trace_ring_log2`` is run on a second build, in
a folder of its own, in which ``fap_tb_top`` passes ``TRACE_RING_LOG2`` to the trace unit of both boards, so that a
run of a few hundred microseconds can wrap the ring. Every other case, and the image, keep the ring of 2^20 records.

.. list-table:: Testbench cases
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Stimulus and check
   * - short
     - The CI run. Short frames both ways with FCS, length, receive and type errors, USB stalls, drifting PHY clocks,
       an unknown host code and one RGMII receive reset through a stopped PHY clock.
   * - accept
     - The acceptance pair. The same fronthaul and PHY clock seeds run with backhaul idle and saturated. Every
       fronthaul egress cycle must match the model in both runs and be equal between them, and the trace must show
       the trunk's decisions.
   * - r1
     - Eight fronthaul ports of 65-byte frames at line rate, 90.4% of the trunk. No drop, every delay inside the bound.
   * - r2
     - Eight backhaul ports of 64-byte frames at 0.6 Gb/s each, no fronthaul. No drop, no overlap, no idle slot
       while a head fits.
   * - r3_512
     - Four staggered 512-byte fronthaul ports. The 1000-byte backhaul frames of port 4 fit no gap and at least 9 of
       the 10 are sent split, and no backhaul port drops, including the ports of frames of up to 736 bytes.
   * - r3_1522
     - Seven staggered 1522-byte fronthaul ports, 1000-byte backhaul on the eighth. All 8 frames are sent split and
       none is dropped.
   * - bound8
     - Eight fronthaul ports complete 1522-byte frames in nearly the same cycle, the worst case of the bound at F = 8.
   * - r4
     - A stopped PHY clock on each board and a cable pull in both directions, all in mid-traffic. No frame is
       duplicated or corrupted, and only frames in flight are lost.
   * - r5
     - Class writes to an enabled fronthaul port and to a disabled port whose buffer still holds backhaul. Both are
       refused, and no frame changes path or delay.
   * - r8
     - Near-simultaneous completions on four fronthaul ports.
   * - r9
     - Several fitting backhaul heads of different ages.
   * - downlink
     - A backhaul destination flooded at four times its rate next to a fronthaul destination. Only the flooded port
       drops.
   * - trace
     - The trace read back through the USB host and the HyperRAM against the trunk and the queue manager's counters.
       Both boards drop frames at their client ports for FCS, runt, oversize, receive error, wrong type and a
       disabled port, and each client counter must equal its port's drop records with that reason unless DROPPED
       covers the difference.
   * - reset_core
     - A core reset alone on each board in turn, with traffic both ways and a register access waiting during the
       reset. The access is answered after it, the board is configured again and traffic resumes. Frames lost after
       the release must equal the disabled and miss counts, and neither link retrains.
   * - reset_domains
     - On board A, one domain at a time through SOFT_RESET (rgmii_rx of one port, rgmii_tx, trunk_tx, trunk_rx, hram,
       usb), each in mid-traffic and followed by an access. Each unit answers with an error during its reset and
       normally after it, the core answers throughout, and only the frames in flight are lost. A read of the unit
       is put to the decoder right behind the write that ends a held reset, so that it lands in the first core
       edges after the release, where the decoder refuses it.
   * - hram_moved
     - The HyperRAM model of both boards answers 2 ns later than by default (CK to DQ valid 5.0 ns, invalid 2.0 ns),
       and each board's flight time moves its read round trip to a position where the first calibration sweep finds
       no run of 16 taps (window start 118 and 132 of 200). Both boards must calibrate in the second sweep, with CK
       delayed, at the window and tap that the bench of the controller predicts, and the trace read back must match
       the trunk and the counters as in trace.
   * - hram_no_window
     - The HyperRAM model of board A at the assumed device's extremes (valid 5.5 ns, invalid 0.5 ns), where no tap
       of either sweep reads CR0 back. CALIBRATION shows the failure after reset and after a calibration started by a
       write, STATUS shows the HyperRAM not ready, a trace read is refused, CAPTURED stays 0, DROPPED counts the
       records and traffic is unaffected. Board B's model has the 84-tap window of the I/O budget at window start
       122, one of the 19 positions where the first sweep alone finds no window, and must calibrate in the second.
   * - first_cycle
     - On board A, trunk_tx, trunk_rx, hram, usb, the core and rgmii_tx in turn are held by forcing their SOFT_RESET
       bits. Each release is timed so that a frame word is at the unit in the first cycle of its logic, one FIFO side
       per domain pair gets a forced request through its first cycle and clear handshake, and a read is issued
       exactly on the first served core edge. The forced events must land in their cycles, the FIFOs must not take
       a request before the handshake ends, the reads must be served with their known values, and only the frames
       cut by the resets may be lost.
   * - first_cycle_rx
     - The same for each RGMII receive port of board A alone, with a 1522-byte frame on its pins at every release,
       and a forced write request on port 1's receive FIFO.
   * - trace_compare
     - The saturated run of accept three times, with trace capture on, with capture off, and with the
       HyperRAM domain of both boards held in reset from just before the traffic start, so that records are lost.
       Ports 4 and 5 of both boards carry midhaul of 64 to 1522 bytes at line rate in place of accept's backhaul,
       and their traffic ends where accept's does. Every trunk word and its core cycle must be equal on both boards
       in all three runs, and each board's dump must hold midhaul words (``make tb-trace-compare``, outside CI).
   * - slip
     - Three one-bit slips of single lanes on running links, on an idle trunk and under fronthaul of zero IQ
       samples. Each link must drop, retrain with its clock running and be up again within 10 ms, and no frame with a
       wrong payload may be delivered.
   * - marker_fault
     - The cable inverts the marker bits of one lane, and nothing else, in 6 marker periods in a row on a running
       link, once on an idle trunk and once under fronthaul of zero IQ samples. Each receiver must leave lock by the
       missed-marker rule (MARKERS_MISSED exactly 4, CHECK_FAILURES below 16) within one period of the fourth
       corrupted marker, be up again within 10 ms and then carry traffic, with no wrong payload delivered.
   * - bursty
     - Four fronthaul ports send bursts of three 1200-byte frames per radio symbol, with backhaul at under half of the
       capacity that fronthaul leaves free. No backhaul drop, and every fronthaul delay as the model predicts.
   * - bunching
     - Eight fronthaul ports each way, with a late 1522-byte frame followed at once by the port's next frame. No
       drop in the far downlink buffer.
   * - class_change
     - Class writes to a disabled backhaul destination on board B. They are refused while the downlink holds frames
       for it and while backhaul fills the shared pool, and accepted once lower caps let the pool drain. The caps
       then return and the pool fills again, and fronthaul of mixed lengths to the changed port must lose no frame.
   * - class_change_1200
     - The floods and writes of class_change, with fronthaul of 1200-byte frames to the changed port.
   * - reserve_mix
     - Four fronthaul ports each way. Every 60 µs each port sends a 1522-byte frame followed at once by 32 frames of
       64 bytes, and one port's long frame waits 144 cycles behind the three others in turn. Board B keeps the
       derived 27 pages per destination, and no fronthaul frame may be dropped. A larger reserve written after the
       class changes is refused.
   * - table_update
     - Minimum-size frames on every port of board A to board B, a start word every two or three cycles, while B's
       destination table takes a write every 4 µs, its own entries again and spare entries whose addresses share
       five bytes with them. No frame may be missed, dropped or sent to another port.
   * - ecc
     - 36 injections on both boards, each in a quiet period with one known frame through the memory: single,
       double and cross-code flips into the ingress buffers of fronthaul and backhaul ports, the hold line, the queue
       manager's buffer and the downlink buffers, most of them into a word after the first; single and double flips
       into the descriptor queues of both classes, both link copies (at allocation, at prefetch and during a
       read-out) and the descriptor rings; a flip into a frame then dropped for a bad FCS; and a disarmed injection.
       Each corrected or uncorrectable counter steps by exactly the expected amount, the totals match at the end, and
       the frame arrives intact, stomped, dropped at the queue manager or the client port, or as a bad frame on the
       wire as the ECC rules above give.
   * - ecc_tables
     - Eight injections in the manner of ecc into the calendar queue (a single flip, two flips in the entry on each
       board, one flip in each code, two flips in the copy) and the destination CAM (read-side flips into one slice,
       two slices and a parity bit). An uncorrectable entry's frame keeps its modelled slot and leaves stomped, the
       other calendar events leave it intact, and CAL_CORRECTED or CAL_UNCORRECTABLE steps by one. A failed lookup
       drops its frame as a destination miss at the far board, and TABLE_CHECK and TABLE_REPAIR step by one.
   * - rebuild
     - Four staggered 512-byte fronthaul ports hold four 1000-byte backhaul frames of port 4 in the queue manager. A
       double flip into the allocation link read of the fifth frame starts a rebuild. The five frames are dropped as
       UNCORRECTABLE, LINK_UNCORRECTABLE steps by one, and no fronthaul frame moves.
   * - late_answer
     - The decoder time-out is lowered to 16 phases and a read of the MDIO RESULT register, which waits about 260
       phases for its frame, times out. An access to the MDIO master within the time-out fails without reaching it.
       With the time-out back at 1,024 phases, the next access waits for the late answer and returns its own data.
       LATE_ANSWERS counts both late answers.
   * - usb_timeout
     - A read whose last byte comes 500 µs late is served. A read and a write cut partway are dropped after the
       546 µs time-out, counted and without effect, the next request is answered normally, and a stray byte of the
       dropped write is answered as an unknown code.
   * - usb_throttle
     - RXF# and TXE# stay high on 70% of the USB clocks of both boards. Twelve scratch writes and read-backs whose
       bytes repeat the request codes, unknown codes and identifier reads, and the full trace of a short run, must
       all answer as expected, with no byte left over at the host, so no byte is lost or taken twice.
   * - mdio
     - Registers 2 and 3 of all eight PHYs on both boards, writes and read-back of a PHY's control and delay
       registers, a read of an absent address (0xFFFF and the no-answer bit) and a COMMAND write refused while a
       frame runs. The PHY models check the MDC period and its high and low times.
   * - rgmii_rx_delay
     - PHY a2 has its receive clock delay turned on over MDIO. Its frames are lost, counted as preamble errors by the
       bridge (at least 3) and as FCS errors by the client port (at least 1), while every other port delivers all of
       its frames. RX_DELAY of a2 is trimmed to 85 taps and a2 delivers again with the PHY delay on, with both counts
       unchanged from there on. The PHY delay is turned off again, a2 fails with 85 taps
       and delivers once RX_DELAY is back at 13. At least 8 frames of a2 must be lost inside the two marked windows,
       and none outside them.
   * - gates
     - Port a7 starts disabled and stopped, counts its 8 frames in DISABLED, takes a class write, and delivers its
       first frame after it is enabled. Fronthaul port a5 is disabled inside the reception of its last 1522-byte
       frame, which must leave at the modelled cycle, and is enabled again. Backhaul port a6 at line rate is disabled
       in mid-frame and enabled again. Each listed gate must close after the traffic start, and reopen where work
       returns.
   * - cov_registers
     - The register map of board A against the interface description. Every register of every unit (client port
       and RGMII bridge 0 and 7) reads with status 00 and the value that configuration leaves where one is fixed.
       A write to a read-only register, an offset past the end of a unit, an unaligned address and an address
       with no unit complete with status 01, a counter reads 0 after a clearing write, and a read-write register
       reads back a written value and is restored. Entries 0 and 15 of the destination table read back, a trace
       read of zero records is refused, the clock monitors must measure inside their limits, and traffic on every
       port afterwards must be delivered and counted exactly.
   * - cov_trace_storm
     - Trace capture on, and runts of 24 to 28 bytes at line rate on all eight ports of board A for about 550 µs,
       about 22 M drop records/s against the 17.5 M/s that the HyperRAM takes. Every runt is counted in RUNTS,
       DROPPED must be above zero, and the frames that follow on every port and the traffic of board B must be
       delivered as the model predicts.
   * - cov_pull_access
     - A read of the link-side TRAINING register of board A sent just as both directions of the cable are pulled
       must complete with status 01, whether the crossing gives up or the clock monitor has put the receive domain
       in reset. During the pull CLOCK_LOSS shows monitor 8 only, and TRAINING and the core-side STATUS are refused
       because the receive domain is in reset. After the links train again LOSS_COUNT_8 reads exactly 1, TRAINING
       answers, and traffic on every port is delivered.
   * - trace_wrap
     - A ring of 512 records, which board A wraps three times with 64-byte frames at line rate on all eight ports
       and some FCS and runt drops. Each ring is read back whole from its write pointer, in reads that cross its end.
       The frame records must be the last trunk frames in order, with rising egress cycles across the end of the
       ring. CAPTURED and DROPPED must add up to every frame and drop of the run, and the write pointer, the wrapped
       bit and the time records must follow from the records that the HyperRAM model took, all inside the ring.
   * - trace_wrap_loss
     - The ring of trace_wrap, which board A wraps twice at about 7.4 M records/s while two CALIBRATION writes
       hold capture off for one sweep each, so that records are lost and one loss record lands before the end of the
       ring and one after it. Runts on one port start well inside each hold-off. Every frame and drop record must
       stand for one frame of the run, once and in order, and each loss record must count exactly the records
       missing since the loss record before it. Every source must keep the first record it took after the write.
   * - mh_accept
     - The acceptance pair of accept with midhaul on ports a4, a5, b2 and b3 and backhaul on the others, idle and
       saturated. Every fronthaul egress cycle must match the model and be equal in both runs, every midhaul and
       backhaul decision must match the replay, and the trace must show class 1 records with their cut counts.
       CHECK_FAILURES is 0 and neither board retrains (M1).
   * - mh_bound_1522, mh_bound_65, mh_bound_512
     - Four fronthaul ports bunched at 1522 bytes, of 65 bytes, or of 512 bytes staggered, two midhaul ports at line
       rate with frames of 64 to 1522 bytes and two saturated backhaul ports. Every midhaul delay must lie at or below
       W_MH(4, 2) = 1,740.5 cycles, with no midhaul drop and no MH_LATE count. In mh_bound_1522 one of the midhaul
       ports sends 1522-byte frames at the burst period instead, each ending 57 cycles before a burst, because a
       burst can only cut a midhaul frame committed before its buffer reads begin 40 cycles ahead of its slots.
   * - mh_bound_65x4
     - Four fronthaul and four midhaul ports of 65-byte frames at line rate. Every midhaul delay must lie at or below
       W_MH(4, 4) = 1,901.3 cycles, with no drop, and the far receiver must drop idle words for rate matching (M2).
       All eight ports carry this traffic, so no backhaul port is left to saturate.
   * - m3_yield
     - Four ports of 512-byte staggered fronthaul, one midhaul port of 64-byte frames at line rate, 736-byte backhaul
       on port 5 and backhaul of up to 672 bytes on ports 6 and 7. Drops of port 5 are reported as a listed miss of
       requirement 3, ports 6 and 7 must not drop, midhaul stays inside its bound, and board A must count at least
       one yield, equal to the replay (M3).
   * - mh_forced_idle
     - Four fronthaul and four midhaul ports of 65-byte frames at line rate, after the fronthaul ports complete a
       1522-byte frame together. The 192 words that land at once leave fronthaul and midhaul filling the trunk for
       about 2,000 cycles, so board A must force at least one idle word, FORCED_IDLE must equal the replay, and
       every midhaul frame must keep the slots of the model. Board A runs 200 ppm fast and the receiver of board B
       must drop idle words. The 1522-byte frames carry an unknown destination, so that the client ports of board B
       see only line-rate traffic.
   * - mh_receive
     - Fronthaul frames inside midhaul frames at the far receiver, some to the port of the suspended frame, which must
       arrive first. Three kind 3 words forced onto the trunk receive input with no frame open, one midhaul frame
       between the second and the third, so DROP_KIND3_ORPHAN counts 2. An uncorrectable word in a midhaul frame in the
       queue manager sends the frame with err set, and the far board counts it in DROP_ERROR.
   * - mh_pull
     - A cable pull both ways under midhaul at line rate. DROP_KIND3_ABORT and DROP_KIND3_ORPHAN count at most once each
       per receiver, only frames in flight are lost and every page is returned.
   * - mh_reset_open, mh_reset_suspended
     - A core reset of each board forced while its uplink has a midhaul frame open, or suspended by a fronthaul
       frame. The far board drops each cut frame once in DROP_ERROR, DROP_KIND3_ABORT stays 0, every page is returned
       and neither link retrains (M5).
   * - mh_class
     - Class writes to and from midhaul while the port is quiet and its queue manager queue holds a frame are refused,
       and accepted once the queue is idle. At the end every queue is idle and no word is allocated to midhaul (M4).
   * - mh_guard
     - Backhaul floods two ports of board B while midhaul goes to a third. The midhaul destination drops nothing and
       the flooded ports do.
   * - mh_late
     - MIDHAUL_BOUND lowered to 700 cycles. MH_LATE_p must equal the midhaul frames of port p that took longer.
   * - mh_abut_65
     - All eight ports of board A midhaul, with 65-byte frames at line rate for 400 µs, 0.904 of the trunk, and
       MIDHAUL_BOUND at 1532. No port drops, every midhaul delay lies at or below W_MH(0, 8) = 1,205.6 cycles,
       MH_LATE_p reads 0 and the abut check is on. A frame is stored only about eight cycles before the first cycle
       that allows its commit, so the check judges frames only where the queue manager has fallen behind.
   * - mh_abut_1522
     - Three midhaul ports whose caps of 0 hold nine frames each in the ingress buffers, 1522 bytes on two ports and
       64 bytes on the third, until the caps return to 0x300. The drain sends a short frame after every two long
       ones, and the abut check must judge at least nine frames. A long frame is stored only about eight cycles
       before the first cycle that allows its commit, so on a design that keeps up these are the short frames.
   * - first_cycle_mh
     - The releases of first_cycle with midhaul frames at the trunk transmit FIFO, at the receive lanes and on the
       pins of the core release.
   * - split_512, split_1522, split_mh, split_s1
     - The rows of the load table of Split backhaul, each at line rate with its longest frames and then, except in
       split_s1, with frames of 64 to 1522 bytes: three 1522-byte backhaul ports under four staggered 512-byte
       fronthaul ports (97% of the limit), one under seven 1522-byte ports (66%), two under four 512-byte ports and
       one midhaul port (79%), and three ports of 300-byte frames under four 128-byte ports (92%) for 1.02 ms, long
       enough for a wait counted from the head to fill the buffer (S1). The far board keeps the reset reserve of 12
       pages, the reserve of these patterns. No port drops on either board, DROP_NO_ROOM of the far backhaul
       destinations stays 0 (S2), and each port splits at least its frames that never fit. In split_mh MH_FRAMES
       equals the midhaul frames sent and MH_LATE_p reads 0 on every backhaul port (S4).
   * - split_any_mix
     - The traffic of split_512 with the far board at the any-mix reserve of 27 pages, a shared pool of 20. Only
       DROP_NO_ROOM of the three backhaul destinations may count, about one frame in three while all three are busy.
       Their sum must lie between one in five and two in five of the 180 frames (36 to 72), and any one port may lose
       up to all of its frames (S2).
   * - split_over
     - The fronthaul of split_512 with four 1522-byte backhaul ports at line rate, 129% of the limit. Drops are
       counted per port by reason and recorded, and no fronthaul port drops or moves.
   * - split_accept
     - The acceptance pair of accept with saturated backhaul of 1000 and 1522-byte frames on ports 4 to 7 of both
       boards, so that frames are split. Every fronthaul egress cycle must match the model and be equal in both runs,
       every decision must match the replay, and the trace must show class 3 records with their cut counts. Each
       board must split at least one frame in the saturated run, on whichever ports hold the oldest heads that do
       not fit.
   * - split_mh_bound
     - The pattern of mh_bound_512 with backhaul of 1000 and 1522-byte frames at line rate, split ahead of midhaul
       whenever no midhaul head is valid. Every midhaul delay must lie at or below W_MH(4, 2) = 1,740.5 cycles, and no
       port drops.
   * - split_reset_open, split_reset_suspended
     - A core reset of each board forced while its uplink has a split frame open, or suspended by a fronthaul frame.
       The far board drops each cut frame once in DROP_ERROR, DROP_KIND3_ABORT stays 0, every page is returned and
       neither link retrains. A frame cut within its first words can lie whole in the transmit FIFO at the reset,
       which flushes it with no stomp, and the far board then never sees it. DROP_ERROR is therefore required only
       for the cut frames whose start words RX_KIND3_FRAMES of the far board shows.
   * - split_pull
     - A cable pull both ways under split frames at 97% of the limit. DROP_KIND3_ABORT and DROP_KIND3_ORPHAN count at
       most once each per receiver, only frames in flight are lost and every page is returned.
   * - split_pull_suspended
     - The traffic of split_pull with the pull at 149.706 µs, a time taken from a run of split_pull so that each
       receiver is flushed inside a fronthaul frame that cuts a split frame. The probe logs the frames open at each
       receiver's first flush after the pull, and the case fails unless both are suspended, naming the split frame
       and the flush cycle. Each receiver must count its open kind 1 frame once in DROP_ABORT and its open kind 3
       frame once in DROP_KIND3_ABORT, DROP_KIND3_ORPHAN once only if the first kind 3 word after the relink is not
       a start word, and nothing in DROP_ERROR. Every page is returned.
   * - split_rebuild
     - The fronthaul of rebuild with backhaul of 1000 and 1522 bytes split at the reset wait. Ports 5 to 7 complete a
       1522-byte frame together, and a double flip into the allocation link read of the next frame, of port 4,
       starts a rebuild while the second of the three is on the trunk and the third waits. The probe logs the first
       and last cycle of the rebuild. A frame committed before it, or in its first cycle, must arrive without err,
       each frame queued at its start and the frame being stored must be dropped as UNCORRECTABLE of its own port,
       and no commit may fall inside it. At least 6 split frames must end before the rebuild, one must be open
       across its start and 4 must start after it, and SPLITS_4 must read 10.
   * - split_class
     - A class write of a quiet backhaul port to midhaul while its split frame is open is refused, and accepted once
       the frame has left.
   * - split_wait0
     - The traffic of r3_512 with BACKHAUL_SPLIT_WAIT at 0. No frame is split, and 9 of the 10 frames of 1000 bytes
       are dropped as unplaceable, as in release 2.0.
   * - accept_wait0
     - The acceptance pair with BACKHAUL_SPLIT_WAIT at 0 on both boards. No frame is split, every backhaul decision
       is whole-frame gap-fit in the model's replay, and the fronthaul egress cycles are those of the model in both
       runs.

The far uplink never sends a frame shorter than two words, so no case puts a start word into every cycle of a
trunk receiver. ``make unit-lookup`` therefore runs the destination table alone, with a lookup in every cycle, while
entries are written and read back at the register bus rate. It checks every lookup result against the entry values
that may be visible at that time, and that every entry reaches lookups within the times given with the trunk receive
registers, for a lone entry and for one written with the other 31 waiting. It then flips stored bits in the slices
(an entry's own bit, a lower entry's bit in all six slices, a parity bit, and a bit in the idle copy that shows after
the next swap). Each must make lookups fail their check, never give a wrong result, and be rewritten in both copies
within 28 cycles. ``make unit-lookup-unchecked`` builds the same bench with the check off and must fail.

Two watches run in every case. Every crossing FIFO logs the first cycle of each side after that side's reset flops
release, with the transfer offered and accepted there, the cycle in which its clear handshake ends and the cycle of
its first transfer. A transfer accepted in the first cycle, or while the handshake runs, is an error. The register
decoder logs every access it issues with the number of core edges since the target's domain and the core left
reset, and an access refused or served against the rule of the interface description (refused at the first two
edges, served from the third) is an error.

A third watch logs the first cycle of each unit's own reset flops after a release (the RGMII receive and transmit
logic, both trunk link sides and the core) with the frame word present at its pins or input then. It fails a run only
where the sequencer has timed the release against a frame, as first_cycle does.

For trace_compare the probe writes every trunk word with its core cycle, and ``scripts/trace_compare.py`` compares
the three runs and counts the cycles that carry a kind 3 word. It fails on any difference and on a dump that is
missing, empty, has no end line or holds no kind 3 word, which ``make tb-trace-compare-check`` shows on dumps
written for the purpose in ``tests/cases/trunk_dump_bad/``.

Where a wrapped ring has lost records, the scoreboard finds each frame record by its egress cycle and each drop
record by its port and cycle, which lies 2 cycles after the frame's arrival at the probe in the runs (it allows up
to 6). A frame or drop after the oldest frame record of the ring that has no record is lost, and it belongs to the
first loss record taken at least 2 cycles after it. A drop without a record in the first 64 cycles after that frame
record is left out, because its record may have been written ahead of the oldest one and overwritten. Each loss
record must count exactly the records that belong to it. The first loss record of the ring is held to this only when
the loss records of the ring add up to DROPPED, because otherwise it also counts records lost before the oldest
record that was kept. The log gives no cycle for a drop in the queue manager, so a case with losses must have none.
In a case that writes CALIBRATION, each write starts a hold-off. Records may then be lost only after a write, and
every source that loses records in a hold-off must have kept a record taken after the write, the one its holding
register kept, and nothing between its first and last loss. The scoreboard writes what this check reads into
``ring_view_a.json`` (or ``_b``) of the run folder, and ``make tb-trace-loss-check`` runs the check on the view of
trace_wrap_loss in ``tests/cases/trace_loss_good/`` and on the copies in ``tests/cases/trace_loss_bad/`` that
``generate.py`` there derives from it (the loss count after the end of the ring one higher, the one before it one
lower, the held runt missing, a frame record repeated, a frame lost between the hold-offs). Each copy must be
rejected for the reason it names.

Full-length runs
----------------

The stated rates are shown by six cases that run far longer than the others, outside CI. ``make tb-long`` builds
the testbench twice, once with the simulation marker period of 128 blocks and once with the image's 1,024, runs the
six cases side by side through ``scripts/run_long.py`` and prints their figures with ``scripts/long_summary.py``.
Both builds leave out coverage and the trunk word dump. Every run must first pass all the checks of an ordinary case
(every frame accounted for, every fronthaul egress cycle as the model predicts, the counters), and the summary then
fails on a missing run, a missing figure or a figure outside its limit.

.. list-table:: Full-length cases
   :header-rows: 1
   :widths: 14 43 43

   * - Case
     - Traffic
     - Figures and limits
   * - long_min64
     - 20 ms of 64-byte frames at line rate on every port of board A to its mirror port of board B, ports 0 to 3 as
       fronthaul and 4 to 7 as backhaul. Trace capture is on, and WRITE_POINTER, CAPTURED and DROPPED of board A are
       read every millisecond.
     - Rate at the PHY, at the core and at the far port. Trace record rate against the frames taken in at the core,
       DROPPED, and the history of the ring computed from the measured rate.
   * - long_max1522
     - 10 ms of 1522-byte frames at line rate on every port both ways, board A as fronthaul and board B as backhaul.
     - Rate at every port, trunk load in both directions.
   * - long_trunk65
     - 10 ms of 65-byte frames at line rate on eight fronthaul ports of board A, the highest fronthaul load.
     - Trunk load of 90.35% at line rate, and at least 90.26% with the tolerance below. Every fronthaul delay
       inside the bound.
   * - long_train
     - The marker period of 1,024 blocks. Both links train from power-up, then traffic runs both ways through a
       stopped PHY clock on ports a6 and b2 and a cable pull in both directions.
     - Training time, relink time after the cable returns and the time from a PHY clock's return to the port's next
       frame at the core, each at most 10 ms.
   * - long_midhaul
     - 10 ms on board A of ports 0 to 3 as fronthaul and 4 and 5 as midhaul, with frames of 64 to 1522 bytes at
       line rate, and ports 6 and 7 as saturated backhaul of the same lengths, to the mirror ports of board B,
       whose ports 4 and 5 are midhaul destinations.
     - Rate at every port at the PHY and at the core, and at the far port for fronthaul and midhaul. Every midhaul
       delay at or below MIDHAUL_BOUND (1,890 cycles) and W_MH(4, 2), every midhaul frame on the trunk and counted
       in MH_FRAMES, MH_LATE 0 on every port, and no drop on a fronthaul or midhaul port. Backhaul drops are
       reported by reason.
   * - long_split
     - 10 ms on board A of ports 0 to 3 as staggered fronthaul of 512-byte frames at line rate and ports 4 to 6 as
       backhaul of 64 to 1522 bytes, every third frame 1522 bytes, at 99.7% of line rate. The backhaul then offers
       30.68% of the trunk against the limit of 30.75% (Split backhaul, Load and the split wait). Board B sends
       64-byte frames at line rate on every port to board A, ports 0 to 3 as fronthaul and 4 to 7 as backhaul.
     - Rate at every port against its share of line rate, and by count at the far port where the lengths are
       mixed. Backhaul offered at 99% to 100% of the limit in slots, idle words included, and the trunk load of
       board A within 0.5% of the words offered. SPLITS_p, the model and the trunk agree on the split frames,
       which include every frame of 833 bytes or more. No drop on either board, at the ingress buffer, in the queue
       manager or at the far downlink, and every fronthaul delay of both boards inside its bound.

A port's rate is taken from the first to the last frame start of its traffic and must lie within 0.1% of the line
rate, 125,000 / (n + 20) frames per ms for n-byte frames, where n is the mean length of the counted frames when the
lengths are mixed. The PHY clocks are at most 100 ppm off, a tenth of the
tolerance. The trunk load is the share of core cycles that carry a data or midhaul word, and where every port sends
one length it must match the sum of the ports' line rates within the same 0.1%. The trace must drop no record, and its record count over the sampled
span must equal the frames at the core within 0.5%, because a frame and its record can fall on either side of a
sample. The history is the ring's 8 MiB over the measured record bytes per second and must lie between 87 and 89 ms.
In every case the shortest hold of a fronthaul frame must be exactly 52 cycles and the longest delay must stay
inside the bound.

These runs spend their time in the Verilator scheduler, not in the design. Every edge of the sixteen drifting PHY
clocks and of each trunk lane with its own skew is a time step of its own, and each step evaluates about 800
triggers and tests some 1,800 blocks of the active region several times over. The models therefore give every
delayed edge a process that sleeps until the edge is due, and both builds are profile-guided. A build is compiled
once with gcc's counters, run for the first 300 µs of the case that it serves (long_min64 for 128 blocks, long_train
for 1,024, each cut to 0.1 ms of traffic) and compiled again from the same C++ with the counts, with the Verilator
runtime at ``-O3`` as well. The CI build is compiled as before.

.. list-table:: Simulation speed of the full-length runs, simulated ms per wall minute
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Release testbench
     - Profile-guided build
   * - First 0.5 ms of long_min64 (0.968 ms simulated), both builds side by side
     - 0.105
     - 0.232
   * - long_trunk65 whole
     - 0.106
     - 0.204
   * - long_train whole
     - 0.103
     - 0.208

A full-length run has no fixed wall-clock limit, because its length follows the load of the machine. The cable model
writes the simulated time every 10 µs to the file named by ``+progress``, and ``scripts/run_long.py`` stops the run
when:

- the simulated time has not moved for ``LONG_STALL`` seconds (900);
- the run reaches ``LONG_WALL`` seconds (43,200, which is 12 hours);
- after the first 30 minutes, the finish projected from the rate since the start lies beyond ``LONG_WALL``. The
  projection runs to the traffic end of the command file and leaves out the drain, so it does not stop a run that
  would finish in time at the measured rate.

A stopped run fails, and its figures carry the reason as an error line (``ERROR stopped: stalled, ...``).

``make tb-long-check`` runs the summary in a few seconds on figures of finished runs in ``tests/cases/long_good/``,
each held to the traffic length in its own log, and again with each excerpt of ``tests/cases/long_bad/`` put in place
of its run's figures. Each excerpt must be rejected. It then runs the limits on the six stand-in runs of
``tests/cases/long_limits.json``. The steady run must finish, and the runs that stall, write nothing, run too slowly,
run past the limit or write a line that is not a time must each be stopped for that reason.

``make tb-short`` runs the models' self-test, the reference model's self-test and short, and is part of CI.
``make tb-accept`` runs accept, and ``make tb-all`` every case. The results of the last run are in the design review
and the run records. ``make tb-coverage`` runs every case on a build with line coverage and reports the RTL lines
that they cover, as the line coverage description gives.

Netlist smoke test
------------------

``make netlist-smoke`` runs the short case with the synthesized netlist in place of the RTL on both boards. Yosys
writes the netlist from the synthesis JSON (``read_json``, ``write_verilog``), and Verilator builds it with the Yosys
ECP5 cell models (``cells_sim.v``, and ``simcells.v`` for the three-state drivers) and the models in ``sim/ecp5/``
for the primitives that synthesis keeps (PLL, DDR and 7:1 gearing cells, input delays, edge clock cells and the
reset buffer). Two cells use models of their own. The Yosys DP16KD has ports and parameters only, so
``sim/ecp5/DP16KD.v`` models the block RAM in the modes that synthesis uses (widths 9, 18 and 36, NOREG, the three
write modes and both reset modes). The one I/O buffer that synthesis keeps, on MDIO, uses ``sim/ecp5/TRELLIS_IO.v``,
because Verilator does not accept the Yosys model's test for Z on its enable.

A netlist keeps none of the hierarchy that the probe and the watches reach into, so the testbench is built with
``FAP_TB_PINS`` and checks only what the pins, the cable and the models see. The run log then says ``LEVEL pins``,
and the scoreboard skips the reference model of the scheduler and says so in its statistics.

.. list-table:: Checks of short at pin level
   :header-rows: 1
   :widths: 50 50

   * - Checked
     - Left out
   * - Every frame received at each PHY model: content, FCS, destination, no duplicate, order within each flow
     - The uplink against the reference model: ingress and egress cycles, trunk order and content
   * - Every frame meant for delivery arrives, or is lost inside a stated window (the stopped PHY clock)
     - The trunk word dump and trunk_tx_valid at the core boundary
   * - Drop, error and miss counters read over USB against the frames sent, and no drop on the fronthaul ports
     - Domain reset edges and the decoder's accesses around a release
   * - Register accesses and the raw host exchange with their expected answers
     - The crossing FIFO watches and the clock gate watches
   * - Errors raised by the PHY, USB host, HyperRAM and cable models
     -

Cases that wait for a domain reset edge or force the host bridge behind a release (reset_domains, reset_core) fail
in this mode, because those commands need the hierarchy. The netlist is simulated without delays, and its flops
start at their configured values, so the run checks the logic of synthesis, not its timing or its X behaviour.

``make netlist-smoke-planted`` inverts the LUT in front of one transmit data flop of RGMII port 2 in a copy of the
netlist and passes only if the smoke test then fails.

Four-state run
--------------

``make four-state`` runs one board at rest under Icarus and checks that no output pin or pad enable is unknown after
its domain leaves reset. The RTL is converted with Yosys (``read_slang``, ``proc``, ``bwmuxmap`` and
``write_verilog``) and nothing else, so a flop without a reset and every memory word start as X. The synthesized
netlist cannot be used for this because the Yosys flop model starts every flop at its reset value, as the device's
configuration does.

The bench (``tb/fap_tb_fourstate.v``) drives the 25 MHz oscillator, the eight RGMII receive clocks at 125 MHz with
their own phases and the 60 MHz USB clock. The PHYs send nothing (RX_CTL and RXD low), the USB FIFO has no byte and
has room, weak pulls hold MDIO high and the HyperRAM bus low, and the trunk is looped back to the board's own
receiver, so the receive domain gets a forwarded clock. The reset pin is high at start and pulsed low from 4 µs to
5 µs, after both PLLs have locked. A reset pin low from time zero gives an event-driven simulator no edge on the
asynchronous resets, and the synchronizers of domains whose clocks stop in reset would never load.

Every signal is sampled each nanosecond from its domain's first release after the pulse until 5 µs after the last
release. A sample with any bit X or Z fails the run. A domain that enters reset again after its release also fails.

.. list-table:: Signals of the four-state run
   :header-rows: 1
   :widths: 50 20 30

   * - Signals
     - Domain
     - Release
   * - rgmii_txc, rgmii_tx_ctl, rgmii_txd (8, 8, 32)
     - rgmii_tx
     - rgmii_tx_rst_n
   * - mdc, mdio, the MDIO pad enable, led[3:1]
     - core
     - core_rst_n
   * - phy_rst_n, led[0]
     - board
     - the board reset synchronizer
   * - lvds_tx_p, 18 lanes and the forwarded clock
     - trunk_tx
     - trunk_tx_rst_n
   * - hram_ck, hram_ck_n, hram_cs_n, hram_rst_n, hram_dq, hram_rwds and the DQ and RWDS pad enables
     - hram
     - the HyperRAM domain reset
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_data and its pad enable
     - usb
     - usb_rst_n

The trunk_rx domain has no output pin of its own but must also be released. ``scripts/check_fourstate.py`` fails on
a missing log, an unparsed line, a missing signal or domain, too few samples, a run that hit its time limit and any
unknown sample. ``make four-state-logs`` shows it rejecting each bad case in ``tests/cases/fourstate/``, every one
an edit of its own example log, and ``make four-state-planted`` removes the reset of mdio_oe in a copy of the MDIO
master and passes only if the check then fails on mdio_oe and mdio and on nothing else.

The run covers the board at rest. The HyperRAM controller waits 150 µs after reset before its first transaction, so
no HyperRAM transfer, register access or frame is simulated.
