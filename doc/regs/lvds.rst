Trunk LVDS bridge registers
===========================

Transmit bridge (base 0x5000)
-----------------------------

All transmit registers are on the core side.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - STATUS
     - RO
     - 0x0
     - Bit 0: the link side is out of reset. Bit 1: the crossing FIFO is being reset, so core
       words are not taken. A write completes with an error. Like every other register, STATUS
       is refused with an error while the link side is in reset.
   * - 0x004
     - CONTROL
     - RW
     - 0x0
     - Bit 0: invert bit 0 of the check code of every block that carries a core word (test).
       Bit 1: send a fill block in place of each alignment marker (test).
   * - 0x008
     - WORDS_LOST
     - RC
     - 0x0
     - Core words offered while the crossing FIFO could not take them. Idle words are not counted
       until the FIFO has first completed its reset since the core side left reset, so the counter
       reads 0 after a clean reset.

Receive bridge (base 0x6000)
----------------------------

STATUS is on the core side. Every other register is on the link side and is reached through a
handshake, so its acknowledge comes 8 to 16 core cycles after the request. While the link side
is in reset the decoder refuses every access at once. An access that finds the link side without a
clock completes with an error after 64 core cycles. The
counters and the word-lost flag are reset by the core side reset only. TRAINING and the lane
registers are reset by the link side reset. Both read copies of the training and lane state
that are one link cycle old.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - STATUS
     - RO
     - 0x0
     - Bit 0: link_up. Bit 1: the link side is out of reset. Bit 2: core_flush. A write
       completes with an error. Like every other register, STATUS is refused with an error
       while the link side is in reset.
   * - 0x004
     - TRAINING
     - RO
     - 0x0
     - Bits 3:0: training state (table below). Bits 5:4: attempt number, which selects the
       start tap. Bit 6: link up. Bit 8: a word was lost to a full crossing FIFO since the flag
       was last cleared.
   * - 0x008
     - CONTROL
     - RW
     - 0x0
     - Bit 0: write 1 to restart training. Bit 1: write 1 to clear the word-lost flag. Reads
       return 0.
   * - 0x010
     - MARKERS_MISSED
     - RC
     - 0x0
     - Marker periods, while the link is up, in which at least one lane's marker was missing or
       wrong.
   * - 0x014
     - CHECK_FAILURES
     - RC
     - 0x0
     - Blocks, while the link is up, whose check code failed, of any kind. Each is passed on as a
       kind 1 word with eof and err set.
   * - 0x018
     - FILL_DROPPED
     - RC
     - 0x0
     - Fill blocks dropped while the link is up.
   * - 0x01C
     - IDLES_DROPPED
     - RC
     - 0x0
     - Idle words dropped for rate matching.
   * - 0x020
     - RETRAINS
     - RC
     - 0x0
     - Starts of training, the first one after reset included.
   * - 0x040 + 4n
     - LANE_n (n = 0 to 17)
     - RO
     - 0x0
     - Lane n training result (fields below).

.. list-table:: TRAINING state
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - State
     - Meaning
   * - 0
     - SETTLE
     - Waiting 16 cycles after the unit's own link side reset, which ends three link cycles
       after ``link_rst_n`` rises.
   * - 1
     - LOAD
     - Delays loaded to tap 0, then moved to the start tap.
   * - 2
     - START
     - Waiting for the delay moves.
   * - 3
     - ACQUIRE
     - All lanes slip together until two lanes show their marker in one cycle.
   * - 4
     - SLIP
     - Each lane slips until its marker is in place.
   * - 5
     - SCAN
     - Eye scan, 16 points 8 taps apart, one per marker period.
   * - 6
     - CENTRE
     - Delays set to the eye centres.
   * - 7
     - ALIGN
     - Marker arrival compared between lanes to set the deskew.
   * - 8
     - LOCK
     - Waiting for all deskewed markers in one cycle.
   * - 9
     - VERIFY
     - Two marker periods of checks before the link goes up.
   * - 10
     - UP
     - Link up.

.. list-table:: LANE_n fields
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - TAP
     - DELAYF tap set by training, 4 * (EYE_FIRST + EYE_LAST).
   * - 10:8
     - SLIPS
     - ALIGNWD pulses since the link side reset, modulo 7.
   * - 12
     - DESKEW
     - The lane is delayed by one 7-bit word.
   * - 19:16
     - EYE_FIRST
     - First eye scan point with the marker in place.
   * - 23:20
     - EYE_LAST
     - Last eye scan point with the marker in place.
   * - 24
     - SEEN
     - The marker was in place at one eye scan point at least.
   * - 25
     - CFLAG
     - DELAYF CFLAG, registered at the lane, two link cycles old.
