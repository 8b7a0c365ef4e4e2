=========================================
Fronthaul aggregation port: design review
=========================================

The plan was reviewed twice on the requirements and the plan alone. Each finding below comes with a concrete case
worked through by hand, and the plan and the specification now carry its fix. R1 to R9 come from the first review and
R10 to R14 from the second, which reviewed the changes made after the first. R15 to R30 were raised later against the
built design, from its list of known issues, R31 and R32 against release 3.0, R33 and R34 against release 3.1, and R35 against release 3.2;
these went through no plan review. Each is fixed the same way. M1 to M5 come from a review of the midhaul plan against
the design as built, and S1 to S4 from a review of the split backhaul plan against the requirements, the whole plan
and the design as built.

The tests named below are the cases in ``tests/cases/tb/``, described under Verification in the specification.
``make tb-all`` runs them all; the status column gives the result of their last run, recorded with the run records
of the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - ID
     - Severity
     - Failing case
     - Fix, or why none
     - Test or run
     - Status
   * - R1
     - high
     - With an idle word after every frame and rounding to 32-byte words, eight fronthaul ports of 65-byte frames
       need 3 + 1 cycles every 26.56 cycles, 120% of the trunk. The backlog grows and fronthaul is lost. Four
       fronthaul and four backhaul ports at these sizes reach 104%.
     - Fronthaul frames abut with no idle word, and only backhaul frames are followed by one. Fronthaul alone then
       loads the trunk at most 90.4%.
     - r1
     - passes
   * - R2
     - high
     - The commit latency was paid on every backhaul frame. At a latency of 4 a 64-byte frame cost 7 cycles, so the
       trunk carried 5.6 M frames/s against the 7.1 M offered by eight ports at 0.6 Gb/s. Committing while the
       trunk still counted as free would overlap two frames instead.
     - The next backhaul frame is committed 2 cycles before its gap starts, with the gap measured from the end of the
       words already placed. The queue manager moves the committed queue's next frame into its head in the cycle
       after the commit, and the next commit is allowed w + 1 cycles later. The lead is paid once per gap.
     - r2, with the uplink's assertions that no two frames share a trunk slot
     - passes
   * - R3
     - high
     - Gap-fit cannot place a frame longer than the longest gap. Four ports of 512-byte fronthaul 41.6 cycles apart
       leave gaps of 24 to 27 slots, so a 1000-byte backhaul frame at 10 Mb/s never leaves. It blocks its queue, the
       shared buffer fills and other ports drop.
     - Requirement 3 is kept as written. The specification derives the largest placeable frame per pattern. Each
       queue has a cap, and a head that finds no gap within the head age limit (1 ms) is discarded and counted as
       unplaceable. Since release 3.0 a backhaul head that finds no gap within BACKHAUL_SPLIT_WAIT of its enqueue
       is sent split around fronthaul (specification, Split backhaul).
     - r3_512 and r3_1522 with split frames and no drop, split_wait0 for the drops of whole-frame gap-fit, the
       split load cases, bursty for a realistic eCPRI pattern at under half of the free capacity
     - bursty passes with no drop; r3_512 and r3_1522 pass with 10 of 10 and 8 of 8 frames of 1000 bytes split and no drop, split_wait0 keeps the 9 of 10 unplaceable of whole-frame gap-fit, and the load-table cases pass (run 47); release 2.0 dropped 9 of 10 and 8 of 8, a known issue of that release
   * - R4
     - high
     - Resetting one side of a Gray-pointer crossing FIFO alone replays stale words. After a cable pull the write
       pointer returns to 0 while the read pointer stays at 13, so a 32-word FIFO shows 19 words and delivers old
       frames with a good FCS. A core reset alone or a stopped RGMII clock does the same, and a replayed eCPRI frame
       takes fronthaul slots.
     - A crossing FIFO resets as a unit, the reader reports empty until both sides are out of reset, and the reader's
       logic drops a partial frame. R13 refines how the far side is cleared.
     - r4, reset_core (the core domain alone on each board), reset_domains (every other domain alone in turn, each
       followed by an access), and the RGMII receive reset in short. In every case the testbench watches each
       crossing FIFO side in its first cycle after release and while its clear handshake runs.
     - reset_core, reset_domains and short pass with the watch, and no transfer was accepted in a first cycle; r4
       passed before the watch was added
   * - R5
     - medium
     - A class change in mid-traffic sent backhaul through the hold line. Ten 1518-byte frames waiting on a backhaul
       port became fronthaul when the port was switched, took 480 trunk words and pushed another port's fronthaul
       about 480 cycles late, far beyond the bound of 768.9 cycles for five fronthaul ports.
     - Class and enable are sampled at each frame start and carried in the descriptor. A class write is refused while
       the port is enabled. R14 tightens this.
     - r5
     - passes
   * - R6
     - medium
     - A 288-bit word held 256 data bits and four (72,64) codes with no room for start, end, byte count and error,
       and the descriptors had no memory. A ninth EBR per buffer would have cost about 20 EBR.
     - A word holds 256 data bits and 14 control bits under two (144,135) SECDED codes, the same 270 bits as a trunk
       block. Descriptors take one EBR per client port, two entries per descriptor.
     - ecc, through the injection registers of the four ECC memories. The EBR count per unit follows from the
       memory sizes in the prototype map.
     - ecc passes: 14 injections, every counter step and every frame as specified
   * - R7
     - low
     - Clock-capable pins closed with one spare. Transmit takes 19 of the 20 left A/B pairs, so the third left
       receive clock had a clock pin only on the free pair, and bank 2 has only two clock pins for three ports.
     - The pins are fixed. The free left pair is H3/J3 (PCLKT6_1), the oscillator uses W2, the third right port uses
       the PCLKT3 pin that the forwarded clock leaves, and a receive clock may sit in the neighbouring bank of its
       side.
     - ``make pins-check``, and the full-device place and route
     - pins-check passes; the device places and routes with every pin on its site and every clock meets its target
       on seeds 1 to 4 (run 12, commit accb55e)
   * - R8
     - medium
     - The reference model predicted egress from the stamp alone. A 1522-byte frame arrives 474 to 476 cycles after
       its stamp depending on the PHY clock phase, and two ports that complete a cycle apart can swap order, which
       moves a frame by 48 cycles.
     - The model takes each frame's observed stamp and arrival. The idle and saturated runs use the same PHY clock
       seeds.
     - r8, accept
     - both pass
   * - R9
     - medium
     - The backhaul pick rule was stated twice, as oldest first and as a fixed priority. When the heads of ports 2
       and 6 both fit, the RTL and the model choose differently.
     - The rule is the oldest fitting head by enqueue order. An age matrix of the eight heads is kept ahead, so the
       pick is a two-level function of the fit mask.
     - r9, trace, and the decision replay of the reference model in every case
     - both pass
   * - R10
     - high
     - The plan placed egress at the first word and allowed 16 cycles of pipeline plus a hold of 56. With egress at
       the last word, a 1522-byte frame with eight fronthaul ports takes 476 + 16 + 56 + 7 × 48 + 47 = 931 cycles
       against a bound of 911.6, and 915 even without the 16 cycles.
     - Egress is the last word on the trunk transmit interface. The hold is 52 cycles from arrival, with the read
       pipeline and the hold line inside it, which gives 911 cycles at F = 8. The commit lead becomes 2 cycles.
     - bound8, r1, and the reference model, which checks every fronthaul slot in every case
     - both pass; bound8 reaches 910 cycles against 911.55
   * - R11
     - high
     - The downlink buffer of 512 words was shared with no reservation. A backhaul port whose transmitter stops fills
       it, and the next fronthaul frame for any other port is dropped. A fronthaul port alone can need 81 words, when
       a 1522-byte frame waits 336 cycles on board A and the port's next frame follows 146 cycles later, which is
       648 words for eight ports.
     - The downlink buffer is 1024 words (16 EBR) in pages of 8. Each fronthaul port keeps a reserve
       (FRONTHAUL_RESERVE, 12 pages at reset) and is charged each page as it is written, and the backhaul ports
       share the rest under a per-port cap. A mix of 1522-byte and 64-byte frames needs 21 to 34 pages per
       destination, so every mix is covered only up to four fronthaul destinations, with 27 pages each.
     - downlink, and bunching for the 336-cycle case on eight fronthaul destinations. class_change and
       class_change_1200 take the reserve right after a class change under a full shared pool. reserve_mix runs
       the worst mix on four destinations.
     - class_change and class_change_1200 pass with pages charged as written. reserve_mix delivers all 1,056
       frames with 27 pages. Eight destinations with mixed lengths remain uncovered (known issue)
   * - R12
     - high
     - The trunk receiver searched unscrambled blocks for its marker pattern. A constant payload (idle words, zero IQ
       samples) repeats fixed bits on a lane every block, so a lane can lock onto payload. Training restarted only on
       clock loss, so a lane that slipped while the forwarded clock ran stayed wrong.
     - All blocks except markers are scrambled by an additive x^58 + x^39 + 1 scrambler restarted at each marker.
       Training restarts after 4 missed markers in a row on any lane or 16 check code failures between two markers,
       with the clock running.
     - slip, with one-bit slips of single lanes on running links under an idle trunk and under zero IQ samples, which
       reach the check-failure rule; marker_fault, whose cable fault corrupts one lane's markers alone and reaches the
       missed-marker rule; and every case, which trains both links through lane skew
     - slip passes; each link is up again 89 to 94 µs after its slip. marker_fault passes: each receiver misses
       exactly 4 markers, counts no check failure, drops the link within 1 µs of the fourth corrupted marker and is
       up again 118 to 120 µs after the fault is armed
   * - R13
     - high
     - The fix of R4 cleared both pointers of a crossing FIFO asynchronously on a reset of either side. The far
       side's logic keeps running, so the clear lands at any point of its cycle. Its empty or full flag can come from a
       half-cleared pointer, and the reader then takes a stale word or the pointer goes metastable.
     - The far side blocks its interface first and clears its pointer synchronously after a four-phase handshake.
       The side that was reset holds its pointer until it sees the far side's acknowledge and then clears it
       synchronously, because the far side samples pointer and request through separate synchronizers. The
       pointers have no reset of their own, and the handshake after every reset clears both. The reader reports
       empty and the writer full until both sides are out of reset and the handshake is done.
     - ``make unit-fifo`` (the cell alone, one side reset at 91 offsets around a far clock edge, with skewed and
       randomly resolving synchronizer inputs) and ``make unit-fifo-planted``; r4, reset_core and reset_domains
     - unit-fifo passes and its planted copy fails; release 3.0's cell, which cleared the pointer of the side in
       reset asynchronously, failed 5 of its 6 runs (run 50); r4, reset_core and reset_domains pass (run 50)
   * - R14
     - medium
     - The fix of R5 refused a class write only while the port was enabled. Disabling a backhaul port leaves its
       stored frames, and a frame still being received, in the ingress buffer. A class write right after the disable
       was accepted, and those frames were then read as fronthaul into the hold line.
     - A class write is accepted only while the port is disabled, receives no frame and has an empty ingress buffer,
       which the status bit quiet shows. Otherwise it completes with an error and changes nothing.
     - r5, which disables a port whose buffer still holds backhaul and then writes its class
     - passes
   * - R15
     - medium
     - The decoder gave up on an access after 256 phases or when the unit's domain entered reset, and an
       acknowledge that came later was taken as the answer to the next access to the same unit. No unit answered
       that late before the MDIO master, whose RESULT read waits up to 260 phases for its frame. The decoder fails
       that read at 256 phases. A next access to the master issued before the master's acknowledge takes that
       acknowledge, with the PHY's data, as its own answer, and its own answer is left for the access after it.
     - The decoder keeps an owed flag per unit. A late acknowledge is discarded and counted in LATE_ANSWERS, and the
       next access to that unit is not issued until it has come, within the same time-out. The time-out is a
       register (ACCESS_TIMEOUT, 1,024 phases), long enough for the slowest access, an MDIO RESULT read.
     - late_answer, which lowers the time-out so that an MDIO RESULT read answers late
     - passes
   * - R16
     - medium
     - The host bridge waited for the remaining bytes of a partial request without limit. A host that stopped after
       4 of the 7 bytes of a write and then sent a read (52 a1 a0) had the read's three bytes taken as the write's
       missing data. The bridge wrote that value, which no host had sent, and answered with one status byte where the
       host waited for five, so the host lost its place in the answers.
     - A partial request with no byte for 32,768 USB clocks (546 µs) is dropped and counted in HOST_TIMEOUTS, and
       the next byte is read as a code byte.
     - usb_timeout
     - passes
   * - R17
     - high
     - The descriptor queues, the queue manager's links and its descriptor rings are SRAM macros in silicon with no
       code. Link 200 of the free list points to 201. A flip of bit 3 makes it 193, a cell of a queued frame, so the
       next frame is written over that frame's words and cell 201 is never handed out again. Both frames reach the
       far board with a wrong FCS and are dropped there, with nothing at the source to show why. A flipped length in
       a descriptor moves the ingress buffer's free pointer for good.
     - A (72,64) code on each stored descriptor and ring entry and a (15,10) code on each link, with injection
       registers and counters. An uncorrectable link or ring entry makes the queue manager drop every queued frame,
       counted as UNCORRECTABLE, and build the free list again. An uncorrectable backhaul descriptor drops its frame,
       and the buffer frees words by the last read, not by a descriptor's length. Memories of 4,096 bits or less are
       flops in silicon. The calendar queue and the destination CAM slices stay without a code.
     - ecc, with single and double injections into the descriptor queues, both link copies (allocation, prefetch
       and read-out) and the rings on both boards, and rebuild, a rebuild with four frames queued
     - ecc passes with all 36 injections as specified; calendar queue and CAM slices under R26
   * - R18
     - medium
     - A destination table update read the CAM through the port that lookups use and waited while it was busy. A
       trunk receiver given a start word in every cycle never let an entry written by the host reach lookups, so a
       new destination stayed a miss for as long as the traffic lasted.
     - The update engine never reads the CAM through the lookup port, so lookups keep it. It first read a mirror of
       the slices and, since R26, rebuilds each word from a flop record of the entries. A lone entry reaches lookups
       7 cycles after its command and any entry within 348 cycles.
     - ``make unit-lookup`` (a lookup in every cycle; fails on the previous engine), table_update
     - passes
   * - R19
     - low
     - After a clean reset both boards read 32 in the WORDS_LOST counter of the trunk transmit bridge although no
       frame was lost. The uplink sends an idle word in every cycle from its first cycle out of reset, and the
       crossing refused them until the link side had started.
     - Idle words refused before the crossing first starts after a core-side reset are not counted. Data words always
       are.
     - every case without a trunk_tx reset requires 0; reset_domains keeps its range on board A
     - passes
   * - R20
     - low
     - The retraining rule on four missed markers was never reached. A cable fault scrambles every block of a lane,
       so 16 failed checks take the link down before a fourth marker is missed, and the rule had no test.
     - The cable model can corrupt one lane's marker blocks alone. The rule stays, because such a fault leaves the
       checks intact and only the marker count sees it.
     - marker_fault (exactly 4 missed markers, fewer than 16 failed checks, retrain and traffic resumes)
     - passes
   * - R21
     - medium
     - A frame dropped at its client port (bad FCS, runt, wrong type on a fronthaul port, buffer full and the other
       counted reasons) left no trace record, so the trace could not account for every uplink frame, and a port that
       dropped on every frame looked idle in the trace.
     - Each client port gives the trace a drop strobe with the counter's reason. The trace takes one record per cycle
       in the order frame, queue manager drop, client drops by port in turn, loss record; records it cannot take are
       counted in DROPPED.
     - trace (client drops on both boards checked against the counters); ``make unit-client-drop`` and
       ``make unit-trace-merge``
     - passes
   * - R22
     - high
     - The RGMII receive window did not close. With the PHY adding its 2 ns receive clock delay and the primary
       network delaying RXC by an assumed 1.5 to 3.0 ns more, the IDDRX1F samples after the data eye, and hold fails
       by 0.6 to 2.2 ns (I/O timing budgets, RGMII receive).
     - The PHYs are strapped with the receive clock delay off and the transmit delay on, and every RXD and RX_CTL
       input passes a DELAYF of 13 taps, which RX_DELAY of the bridge can move. The window closes for an insertion
       of 1.42 to 3.07 ns. The testbench adds a 2.25 ns insertion and the IDDRX1F window at the pins.
     - ``make io-timing-check``; rgmii_rx_delay, and every other case in the strapped mode
     - passes on the release RTL (run 30)
   * - R23
     - high
     - The HyperRAM read window was open. A fixed DELAYF of 120 taps sampled each byte 0.0 to 0.8 ns after the CK
       edge that ends it, so it had no hold margin even against the testbench model, and against the datasheet
       spread (CK to DQ valid 1.0 to 5.5 ns, invalid 0.5 ns) no fixed tap closes. The testbench passed only because
       its cell models have no delay.
     - The controller calibrates the DELAYF after each reset of its domain, reading CR0 at every tap and setting the
       middle of the longest passing run, and marks the HyperRAM unusable when no run of 16 taps exists. The
       HyperRAM model adds the read round trip and takes its CK to DQ figures from the case. The tap range covers
       only 3.2 of the 5 ns byte, so 19 of 200 round trips left no accepted window. A second sweep with CK and CK#
       delayed 24 taps by the DELAYF of their pads now finds a window of 21 to 39 taps at each of them (I/O timing
       budgets, HyperRAM).
     - ``make unit-hram`` (all 200 round trips, and a build without the second sweep that must fail); hram_moved,
       hram_no_window, trace, reset_domains, short; ``make tb-trace-compare``
     - passes on the release RTL (run 30); every round trip calibrates in ``make unit-hram``, hram_moved and
       hram_no_window on the RTL with the second sweep; every round trip calibrates in ``make io-timing`` on the
       routed seed of release 2.0 (run 42)
   * - R24
     - medium
     - The requirements ask for an access in the first cycle after each reset ends. The host path reaches a unit no
       sooner than 13 core edges after its release, so the reset cases put a read to the decoder only at edge 1 or
       2, where it is refused. No access reached edge 3, the first that is served, and no case put a frame word or
       a FIFO request into the first cycle of the logic behind a port. A decoder that refused one edge too many, or
       a FIFO that took a write in its first cycle where normal traffic offers none, would have passed.
     - The first_cycle case holds each of board A's domains by forcing its SOFT_RESET bit, so that the testbench
       picks the core edge of the release. It times releases against frame words, forces requests onto one FIFO
       side per domain pair through the first cycle and the clear handshake, and issues a read exactly on the first
       served edge. Each forced event is logged with its cycle and fails the case if it misses that cycle.
     - first_cycle and first_cycle_rx, with the forced events seen to fail on planted faults (run 24)
     - both pass on the release RTL after two testbench fixes (run 30); board A only
   * - R25
     - high
     - The USB FIFO windows were open in both directions. An output must reach the FIFO 8 ns before its edge, but
       clock insertion, a 5.90 ns route from a slice flop and the output-enable buffer took up to 12.8 ns of the
       16.67 ns (−4.17 ns). An input launched 7.15 ns after the edge still crossed 11.01 ns of fabric (−0.19 ns
       setup), and could reach a near flop before the late clock of the same edge (−1.68 ns hold).
     - Inputs are taken in pad registers on the falling edge, outputs and the data enable leave pad registers on
       the rising edge, and the bridge acts on the falling-edge registers at the next rising edge, so the handshake
       is unchanged. Worst margin 0.83 ns (data enable). The half-clock path behind the input registers is taken
       from the bridge routed alone, because nextpnr times it as a full clock.
     - ``make pack`` (every USB pin in a pad register), ``make io-timing-check``, ``make ooc-host``; short,
       late_answer, usb_timeout, usb_throttle, reset_core and reset_domains with the host model launching at
       7.15 ns behind a 3.0 ns clock insertion
     - pass on the release RTL (run 30); usb_throttle after a fix of its drain schedule; the half clock is
       checked only in the bridge routed alone
   * - R26
     - medium
     - Three SRAM macros had no code (R17 left them open). A double error in a calendar queue entry changes the port
       or word count of a fronthaul frame whose slots are booked, so the ingress read, the client port's pop and
       every later fronthaul slot fall out of step. One flipped bit in a CAM slice word turns a miss into a hit on a
       lower entry and sends the frame to that entry's port, and a flip in the mirror was copied into the CAM by the
       next update.
     - Calendar entries carry a (72,64) code and a coded copy of port, first word and words in a second EBR. An
       uncorrectable entry keeps its slots from the copy and leaves with err set. CAM slice words carry byte parity
       in their spare bits. A failed lookup is a miss, counted in TABLE_CHECK, and its words are rewritten in both
       copies within 24 cycles from the flop record of each entry, which also replaces the mirror.
     - ecc_tables (calendar and CAM injections on both boards); ``make unit-lookup`` with stored faults, and
       ``make unit-lookup-unchecked``, which must fail
     - unit benches pass and the unchecked bench fails as it must; ecc_tables, ecc and rebuild pass on the
       release RTL (run 30)
   * - R27
     - high
     - The queue manager read midhaul frames in by the order of each queue's head, also when it read the frame behind
       that head. The next frame of an old head took the free read cycles ahead of another queue's head that was
       needed first, and under a 46-word midhaul frame that head waited 40 cycles for the next free pair.
     - Midhaul frames are read in oldest first by their own enqueue order.
     - ``make unit-qm-next`` (lost cycles between two midhaul commits against the 8 that the bound counts)
     - at most 5 lost cycles per frame on both seeds (run 37); 5 with a midhaul backlog every 1,000 cycles, where a
       copy that lets backhaul prefetches go first loses 10 and fails (run 46)
   * - R28
     - high
     - With no midhaul head valid the scheduler committed backhaul whatever was stored, also while an old midhaul
       head was read in and in the cycle after every midhaul commit, where the committed head is masked. A backhaul
       frame went ahead of a midhaul frame stored 842 cycles earlier, against the bound's premise that no backhaul
       frame delays midhaul later than MIDHAUL_YIELD after its enqueue.
     - ``qh_held`` marks an old midhaul head being read in and the frame behind a midhaul commit, also while it is
       on its way from the descriptor ring, and the scheduler then commits no backhaul frame.
     - ``make unit-qm-next`` (every backhaul commit against the enqueue of every stored midhaul frame),
       ``make unit-qm-planted`` and ``make unit-scheduler-planted`` (copies without the hold)
     - backhaul commits at most 96 and 97 cycles after a stored midhaul frame's enqueue, and every planted copy is
       rejected (run 37)
   * - R29
     - medium
     - A midhaul commit needs no gap, so a young midhaul head that became valid during a fronthaul burst was
       committed at once and its words took the first slots of the next gap. The yield never applied at the top
       level, and m3_yield counted no yield on board A.
     - The scheduler defers a young midhaul head while slot t + 2 is fronthaul. Its first word lands in the same
       slot as before.
     - m3_yield (a yield on board A required), mh_forced_idle; ``make unit-scheduler`` and its planted copy without
       the deferral
     - m3_yield passes with 73 yields on board A, equal to the model, and no backhaul drop (run 41)
   * - R30
     - medium
     - The placer left the HyperRAM CK enable flop, which feeds the CK and CK# ODDR cells half a hram_clk90 cycle
       later, in the middle of the device once the CK pads carried delay cells. The estimate was 67.8 to 83.0 MHz
       against 100 on six seeds.
     - The floorplan puts the flop and the CK# inverter in the logic tile nearest the CK pad.
     - ``make full``
     - 262.61 MHz on a placement of seed 1 (run 37); 251.13 MHz routed on all four seeds of release 2.0 (run 42)
   * - R31
     - high
     - CAP_q at 0x010 + 4q was decoded with address bits 4:2, which are q XOR 4 at those offsets. CAP_2 = 2 left
       queue 2 uncapped and capped queue 6, whose frames were then dropped with reason CAP, and read-back went
       through the same index, so it looked right.
     - The cap index subtracts 4 from the address bits, as QUEUE_q does.
     - qm_cap (CAP_2 = 2 and CAP_4 = 0 hold their ports' frames in the ingress buffers, and the frames leave in
       order once the caps are set back to 0x300)
     - qm_cap passes; on release 3.0 it failed with 20 drops on port 0 and frames of ports 2 and 4 sent under their
       caps (run 50)
   * - R32
     - high
     - While a midhaul frame streamed, the forced idle decision came at 1,022 cycles and left idle the slot four
       cycles ahead, so midhaul words left 1,024 and 1,025 cycles after the last idle word and the idle word at
       1,026, against the rate matching's spacing.
     - The open-frame placement decides from 1,020 cycles on, and a commit leaves idle the first free slot among
       t + 2 to t + 4 that is 1,024 or more cycles after the last idle word. An assertion checks every kind 3 word.
     - mh_idle_stream (five crossings of the limit inside streaming 1522-byte frames) and ``make unit-scheduler``
     - both pass; on release 3.0 mh_idle_stream failed with midhaul words at 1,024 cycles and idle slots at 1,026
       to 1,029, and the scheduler bench with 172 errors (run 50)
   * - R33
     - high
     - The queue manager's read-ahead picked its next midhaul frame only in the cycle after it read word 1 of the
       one before, and that cycle read nothing. Under a stream of 3-word midhaul frames the read port has exactly
       three cycles a frame, so each frame left one slot idle: eight midhaul ports of 65-byte frames at line rate
       needed 1.2 slots per cycle, the queues grew and midhaul delays passed Bound_MH(0, 8) = 1,532.1 cycles.
     - The read-ahead takes its next midhaul pick in the cycle that reads word 1. Backhaul picks keep their timing.
     - mh_abut_65 (eight midhaul ports at line rate for 400 µs); mh_abut_1522 (abut check on a drained backlog);
       ``make unit-qm-next`` (+abut run) and its planted copy in ``make unit-qm-planted``
     - pass; on release 3.1 mh_abut_65 failed with 2,525 frames over 1,532.1 cycles and 4,699 abut errors, the
       bench's +abut run with 14,840 lost cycles while two queues or more waited (run 52)
   * - R34
     - high
     - A two-word kind 3 frame committed 1,020 cycles after the last idle word ends in t + 3 and leaves t + 4 as the
       forced idle slot. The next commit was allowed in t + 2 and took that slot, with a midhaul or split word
       1,024 cycles after the idle word or with a backhaul frame, whose idle word then came late.
     - No commit is made while the pending forced idle slot is t + 2, which costs no slot. An assertion checks that
       the forced slot itself leaves idle.
     - ``make unit-scheduler`` (21 directed cases: a midhaul, a split and a whole backhaul commit after a two- or
       three-word frame at 1,020 to 1,022 cycles, with fronthaul on the slot at 1,024 in some, with and without the
       assertions)
     - passes; on release 3.1 the three cases at 1,020 with every slot free failed with 46 errors (run 52)
   * - R35
     - medium
     - Release 3.2 read heads on the read-out port in the two cycles a streaming midhaul frame leaves free. A frame
       stored while the frame ahead streamed, as in a drain that the read mux fills as fast as the trunk empties it,
       missed those cycles and lost two slots, and frames of one queue with no other waiting lost up to two slots
       each, because the frame after the next was taken from the descriptor ring only when the next moved up.
     - Words 0 and 1 of the heads are read through a head fetch port, a copy of the buffer and of the read-out links
       (33 EBR). A next frame that moves up while it is read takes its bank with it, and a midhaul queue reads its
       ring in the commit cycle.
     - ``make unit-qm-next`` (+abut run with one-queue backlogs, a rate-matched drain of long frames, two-word
       frames of several queues and midhaul ports beside backhaul backlogs, judged by the rule of Midhaul, Queue
       manager) and its planted copies in ``make unit-qm-planted``; mh_abut_1522 and mh_abut_65
     - pass; on release 3.2 the +abut run lost 7,170 slots over its first four phases and 1,382 in the phase beside
       backhaul, and mh_abut_1522 had 8 frames two slots late (runs 54, 55 and 56)
   * - M1
     - high
     - Kind 3 was the marker code, and the LVDS receiver took every checked block of kind 3 as bad. One 1522-byte
       midhaul frame would put 48 of them into a marker period, over the limit of 16 failures, so the link would
       retrain and fronthaul in that direction would be lost.
     - Kind 3 is midhaul data on the link. The marker is found by its position in the period, and a block fails
       only on its check code. Both LVDS bridges are timed alone again.
     - mh_accept (midhaul across the cable for the whole run, CHECK_FAILURES 0 and no retrain on either board);
       ``make unit-lvds``
     - ``make unit-lvds`` passes: 64 marker periods of midhaul cut by kind 1 frames with CHECK_FAILURES 0 and no
       retrain, and a receiver that rejects kind 3 fails it; mh_accept passes with CHECK_FAILURES 0 and no retrain on
       either board (run 36)
   * - M2
     - high
     - With an idle word after every midhaul frame, four fronthaul and four midhaul ports of 65-byte frames offer
       1.054 slots per cycle and the midhaul backlog grows until BUFFER_FULL drops. A head became eligible only
       after its words 0 and 1 were prefetched, and back-to-back backhaul left one read cycle per frame for it.
     - Midhaul frames abut like fronthaul, and a free slot is left idle 1,024 cycles after the last idle word.
       Midhaul heads are prefetched ahead of backhaul heads. The bound states its rate condition, 0.113 (F + M) < 1.
     - mh_bound_65x4 (four fronthaul and four midhaul ports of 65-byte frames, backhaul saturated); mh_bound
       patterns
     - mh_bound_65x4 passes: 2,400 midhaul frames, worst delay 67 cycles against 2,244.2, no drop (run 36), and 64
       with the hold and the deferral (run 41); the read-in loss per frame is checked in ``make unit-qm-next`` (R27,
       R28, run 37); mh_forced_idle forces an idle word that board B's rate matching takes (run 41)
   * - M3
     - medium
     - Under four ports of staggered 512-byte fronthaul, one midhaul port of 64-byte frames and backhaul of
       736-byte frames, midhaul committed with no gap test breaks up most gaps, and backhaul gets about 19.6% of the
       trunk against 25% under the two-class reading.
     - A backhaul head that fits goes ahead of the midhaul heads while the oldest of them is younger than
       MIDHAUL_YIELD (128) from its stamp, which adds at most Y to the midhaul bound. The "fits every gap" table is
       rederived with midhaul present.
     - m3_yield
     - m3_yield passes with 73 yields on board A and no backhaul drop, midhaul at worst 131 cycles, after the
       deferral of R29 (run 41; it counted no yield in run 36); r3_512 unchanged from release 1.0 (runs 33, 41)
   * - M4
     - medium
     - The quiet rule looked at the ingress buffer and the downlink only. A backhaul port with 24 queued 1000-byte
       frames, switched to midhaul once its ingress buffer drained, turned them into midhaul older than every
       frame on the midhaul ports, and cells charged to backhaul were returned as midhaul.
     - A class write to or from midhaul also needs the port's queue manager queue idle, with no frame stored,
       queued or read out.
     - mh_class (writes refused while frames are queued, accepted after they drain, reserve counts unchanged)
     - mh_class passes after a fix of its timing (run 36)
   * - M5
     - medium
     - The transmit bridge closed only an open kind 1 frame with a stomp. A core reset of board A in the middle of
       a midhaul frame left the frame open at board B for good, with its pages charged and no count.
     - The transmit bridge tracks the open kind 3 frame and closes it with a kind 3 stomp on a core side reset or
       flush. The receiver drops an open or suspended midhaul frame on it and counts it.
     - mh_receive (reset_core with a midhaul frame open and with one suspended); ``make unit-lvds``
     - ``make unit-lvds`` passes: transmit core resets with a kind 3 frame open and suspended send the owed stomps
       in order, and a transmitter without the kind 3 stomp fails it; ``make unit-trunk-mh`` drops the open and
       the suspended frame on the stomp with every page returned; mh_receive, mh_pull, mh_reset_open and
       mh_reset_suspended pass, the last two after fixes of the model and the testbench (run 36)
   * - S1
     - high
     - A split wait counted from the frame's arrival at the head lets one queue send a frame that fits no gap only
       every W + 2 = 130 cycles. Under four staggered 128-byte fronthaul ports (gaps of 7 to 8 slots) three
       backhaul ports of 300-byte frames at line rate, 92% of the limit, offer a frame every 100 cycles each, the
       shared buffer fills in about 0.7 ms and 23% of their frames are dropped.
     - The wait counts from the frame's enqueue, so a backlog drains at the rate of the trunk. Its reset value is
       derived against every pattern of the specification's load table.
     - split_s1 (this pattern, no backhaul drop); the specification's derivation of the wait
     - split_s1 passes: 1,200 of 1,200 frames of 300 bytes split over 1.02 ms at 92% of the limit, no drop; the wait's derivation is in the specification (runs 47 and 49)
   * - S2
     - medium
     - The far board admits a backhaul start word only while the shared charge is at most the shared pool less 10
       pages. With four fronthaul destinations at the any-mix reserve of 27 pages the pool is 20, and three split
       1522-byte frames about 78 cycles apart to three ports find a charge of 11 at the third, which is refused.
     - The specification states the downlink condition, a shared pool of at least 10 + 6 pages per busy backhaul
       destination. The load cases set the far board's reserve for their pattern and check DROP_NO_ROOM on both
       boards.
     - split_512, split_1522, split_mh (DROP_NO_ROOM of both boards); split_any_mix at the reserve of 27 pages,
       with its outcome recorded
     - split_512, split_1522 and split_mh pass with DROP_NO_ROOM 0 on both boards at the reserve of 12 pages; split_any_mix at 27 pages refuses 55 of 180 at board B, a listed miss of the any-mix reserve (runs 47 and 49)
   * - S3
     - medium
     - The kind 3 receive context takes every page from the free pool and cannot use the spare pages that the kind 1
       context holds after a dropped frame. With four fronthaul reserves of 27 pages, 6 spares held and a split
       1522-byte frame admitted at a shared charge of 10, 4 pages are free and the frame is cut at its fifth page.
     - Admission of a kind 3 start word counts the held spare pages against the shared limit, so an admitted kind 3
       frame is never cut for want of a page.
     - ``make unit-trunk-mh`` (a split frame admitted at the shared limit with spares held arrives whole)
     - ``make unit-trunk-mh``: release 2.0 admits the frame and cuts it at its fifth page, the split RTL refuses it at its start word; six more cases of a kind 1 start after a kind 3 start at the limit, which catch planted fault 19 (runs 47 and 49)
   * - S4
     - low
     - Row 3 of the load table took 65-byte midhaul at line rate as 10% of the trunk, where it is 11.3%. MH_FRAMES,
       MH_CUTS, MH_LATE_p and the midhaul record come from the read-out path that split frames share, with the class
       fixed at midhaul, so split frames would count as midhaul and a backlog would count in MH_LATE of a backhaul
       port.
     - Row 3 is recomputed (limit 25.1%, two 1522-byte ports at 79%). The midhaul counters and record follow the
       frame's class, and a split frame has class 3 in its record and counts in SPLITS_p.
     - split_mh (MH_FRAMES equal to the midhaul frames sent, MH_LATE_p 0 on every backhaul port while frames are
       split)
     - split_mh passes: MH_FRAMES equal to the 90 midhaul frames, MH_LATE 0 on every backhaul port while 86 frames are split (runs 47 and 49)

R3 stayed in the known issues through release 2.0. Under staggered fronthaul with short gaps, backhaul frames longer
than the largest placeable frame of the pattern were dropped as unplaceable even at loads that requirement 3 covers:
r3_512 lost 9 of 10 backhaul frames of 1000 bytes and r3_1522 lost 8 of 8, and no other port dropped. Split
backhaul is the fix of release 3.0, and its cases decide the row.
