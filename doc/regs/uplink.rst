The uplink sits at 0x2000. A write to a read-only register and an access to any other offset complete
with an error. A counter read or clear acts in the cycle in which the request is taken. A read returns
the count before that cycle's event, and an event in the cycle of a clear leaves the counter at 1.

.. list-table:: Status and control
   :header-rows: 1
   :widths: 8 14 6 10 62

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - PARAMETERS
     - RO
     - 0x00280234
     - Bits 7:0 HOLD_CYCLES (52), bits 11:8 COMMIT_LEAD (2), bits 23:16 READ_LEAD (40), the cycles from a
       fronthaul word's ingress buffer read to its trunk slot.
   * - 0x004
     - CALENDAR
     - RO
     - 0x00000000
     - Bits 11:0 fronthaul slots booked from the horizon slot (HOLD_CYCLES - 1 cycles ahead) onwards.
       Bits 25:16 fronthaul frames announced and not yet read.
   * - 0x008
     - LAST_COMMIT
     - RO
     - 0x00000000
     - The last backhaul commit, whole or split, updated when its first word leaves: bits 5:0 gap at commit,
       bits 10:8 queue, bits 21:16 words, bit 24 split.
   * - 0x00C
     - GAP
     - RO
     - 0x00000031
     - Bits 5:0 free slots from two cycles ahead to the next fronthaul slot or the horizon, 0 to 49, as
       used by the decision in the cycle of the read.
   * - 0x030
     - HOLD_INJECT
     - RW
     - 0x00000000
     - Error injection into word P of the next frame written into the hold line, laid out as the client port's
       ECC_INJECT. The result is counted in HOLD_CORRECTED or HOLD_UNCORRECTABLE.
   * - 0x034
     - CAL_INJECT
     - RW
     - 0x00000000
     - Error injection into the calendar queue entry written after P others, laid out as the client port's
       ECC_INJECT, with the positions of the calendar entry table. The result is counted in CAL_CORRECTED
       or CAL_UNCORRECTABLE when the entry is taken by the read cursor.
   * - 0x080
     - MIDHAUL_BOUND
     - RW
     - 0x00000762
     - Bits 15:0 stamp-to-egress delay in cycles above which a midhaul frame counts in MH_LATE_p (1,890 at reset,
       the midhaul target for four fronthaul and two midhaul clients).

.. list-table:: Counters
   :header-rows: 1
   :widths: 14 20 6 60

   * - Offset
     - Name
     - Access
     - Counts
   * - 0x010
     - FH_FRAMES
     - RC
     - Fronthaul frames sent, at their last word.
   * - 0x014
     - BH_FRAMES
     - RC
     - Backhaul frames sent, whole or split, at their last word.
   * - 0x018
     - NO_FIT
     - RC
     - Cycles in which a commit was allowed, the gap was not zero, at least one backhaul head was valid,
       none fitted, no midhaul head and no split frame was committed and none was held (see ``qh_held``).
   * - 0x01C
     - IDLE_WORDS
     - RC
     - Idle words sent, the word after each backhaul frame and the forced idle words included.
   * - 0x020
     - STOMPED
     - RC
     - Frames sent with err set on the last word.
   * - 0x024
     - HOLD_CORRECTED
     - RC
     - Fronthaul words with a corrected error on the hold line read.
   * - 0x028
     - HOLD_UNCORRECTABLE
     - RC
     - Fronthaul words with an uncorrectable error on the hold line read.
   * - 0x02C
     - CALENDAR_OVERFLOW
     - RC
     - Cycles with a fronthaul calendar overflow: a completion onto a port whose previous completion
       is still waiting to be ordered, a full descriptor queue, or more than 1536 booked slots.
       Never counts in operation within the specification.
   * - 0x038
     - CAL_CORRECTED
     - RC
     - Calendar entries taken with an error that left the frame intact: a corrected error in either
       code, or an uncorrectable copy under a good entry. An entry counts once.
   * - 0x03C
     - CAL_UNCORRECTABLE
     - RC
     - Calendar entries taken with an uncorrectable error in the entry's own code. The frame keeps its
       slots and leaves with err set.
   * - 0x040 + 8p
     - READ_CORRECTED_p
     - RC
     - Words read from the ingress buffer of port p with a corrected error.
   * - 0x044 + 8p
     - READ_UNCORRECTABLE_p
     - RC
     - Words read from the ingress buffer of port p with an uncorrectable error.
   * - 0x090
     - MH_FRAMES
     - RC
     - Midhaul frames sent, at their last word. A split backhaul frame is not counted.
   * - 0x094
     - MH_CUTS
     - RC
     - Fronthaul frames that started while a midhaul frame was open. Cuts of a split frame are not counted.
   * - 0x098
     - YIELDS
     - RC
     - Backhaul commits made while a midhaul head was valid, because the oldest one was young.
   * - 0x09C
     - FORCED_IDLE
     - RC
     - Free slots left idle because a kind 3 word would have left 1,024 or more cycles after the last idle word.
   * - 0x0A0 + 4p
     - MH_LATE_p
     - RC
     - Midhaul frames of port p whose stamp-to-egress delay exceeded MIDHAUL_BOUND, counted in the cycle
       after the frame's last word. A split backhaul frame is never counted.
   * - 0x0C0 + 4p
     - SPLITS_p
     - RC
     - Backhaul frames of port p sent split, at their last word.

Calendar entry
~~~~~~~~~~~~~~

A calendar queue entry is 70 bits in two EBR. The entry holds port, first buffer word, words, the last
word's byte count less one and stamp bits 12:0. The copy repeats port, first word and words. Each part
has the (72,64) code of the buffers' descriptors, shortened by zero bits that are not stored.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Bits
     - Field
     - Position
     - Injection
   * - 35:0
     - entry: port (35:33), addr (32:24), words (23:18), last (17:13), stamp (12:0)
     - 0, 1, 2
     - bit 0 (stamp), bit 23 (words), bit 33 (port)
   * - 43:36
     - check bits of the entry
     - 3
     - bit 36
   * - 61:44
     - copy: port (61:59), addr (58:50), words (49:44)
     - 4, 5
     - bit 44 (words), bit 61 (port)
   * - 69:62
     - check bits of the copy
     - 6, 7
     - bits 62 and 69

Two positions among 0 to 3 make the entry uncorrectable, and two among 4 to 7 the copy. One of each
gives two corrected parts, counted once.

Trace record
~~~~~~~~~~~~

Every frame sent on the trunk gives one 64-bit record on ``trace_record``, with ``trace_valid`` high in the
cycle in which the frame's last word is on ``trunk_tx_word``. Drop records do not pass through the uplink:
the trace unit forms them from the queue manager's ``drop_valid``, ``drop_port`` and ``drop_reason`` and from
each client port's ``drop_valid`` and ``drop_reason``, and uses type values other than 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0, frame sent on the trunk.
   * - 61:60
     - class
     - 0 fronthaul, 1 midhaul, 2 backhaul sent whole, 3 backhaul sent split.
   * - 59:57
     - port
     - Client port of the frame, which is also its queue for backhaul and midhaul.
   * - 56
     - err
     - The frame left with err set on its last word.
   * - 55:45
     - length
     - Bytes, FCS included: 32 per word before the last, plus the last word's byte count.
   * - 44:39
     - gap
     - Backhaul sent whole: the gap at commit, 0 to 49. Midhaul and backhaul sent split: the fronthaul frames
       that started while it was open, saturating at 63. Fronthaul: 0.
   * - 38:20
     - offset
     - Egress cycle minus the ingress stamp. Backhaul, split or whole, and midhaul saturate at 0x7FFFF. Fronthaul is taken over
       13 bits, which covers its delay bound.
   * - 19:0
     - egress
     - Egress cycle, the cycle of the last word on ``trunk_tx_word``, bits 19:0.
