The queue manager sits at 0x3000. Queue q is the queue of client port q, backhaul or midhaul as the port is set.
A queue takes a new class from its port only while it is idle, so the cells of a frame are always returned to the
class that was charged for them. A write to a read-only
register and an access to any other offset complete with an error. A counter read or clear acts in the
cycle in which the request is taken. A read returns the count before that cycle's event, and an event in
the cycle of a clear leaves the counter at 1.

.. list-table:: Configuration and status
   :header-rows: 1
   :widths: 12 12 6 10 60

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - STATUS
     - RO
     - 0x00000000
     - Bit 0 ready, set 1,024 cycles after reset once the free list is built. ``qm_accept`` is low
       until then. Bit 1 rebuilding, set from an uncorrectable link or ring entry until the free list is
       built again (bit 0 is low for the last 1,024 cycles of that time).
   * - 0x004
     - FREE_WORDS
     - RO
     - 0x00000000
     - Bits 11:0 free words of the shared buffer not reserved for a frame, 0 to 2048.
   * - 0x008
     - AGE_LIMIT
     - RW
     - 0x00009897
     - Bits 19:0 cycles a head may wait (39,063 at reset, 1 ms). A head becomes stale between
       AGE_LIMIT and AGE_LIMIT + 8 cycles after it became the head, is withdrawn from ``qh_valid`` and
       discarded one cycle later unless a commit names it in the withdrawal cycle. 0 disables.
   * - 0x00C
     - ECC_INJECT
     - RW
     - 0x00000000
     - Error injection into word P of the next frame written into the shared buffer, laid out as the
       client port's ECC_INJECT. Only the words of accepted frames are written. The result is counted in
       CORRECTED or UNCORRECTABLE when the word is read.
   * - 0x010 + 4q
     - CAP_q
     - RW
     - 0x00000300
     - Bits 11:0 words queue q may hold, bit 0 ignored and reads back as written (768 at reset,
       24 KB). A frame of w words takes 2 × ceil(w/2) words. ``qm_accept`` for q is high while the
       queue holds at most CAP - 112 words, the shared buffer has 112 free words and the queue's
       descriptor ring at most 60 frames.
   * - 0x030 + 4q
     - QUEUE_q
     - RO
     - 0x00000000
     - Bits 11:0 words allocated to queue q. Bits 22:16 frames in the queue, the one being stored
       included.
   * - 0x070
     - LINK_INJECT
     - RW
     - 0x00000000
     - Error injection into a link as it is read, laid out as the client port's ECC_INJECT, with bit 2
       selecting the copy (0 allocation, 1 read-out) and bits 17:12 counting the reads of that copy to
       let pass first. The read-out copy includes the head fetch copy, and the read-out port takes the
       flips when both read in one cycle. Positions 0 to 3 are link bits 0, 3, 6 and 9, positions 4 to 7 check bits 0, 1,
       2 and 4. The stored link is not changed. The result is counted in LINK_CORRECTED or
       LINK_UNCORRECTABLE.
   * - 0x074
     - RING_INJECT
     - RW
     - 0x00000000
     - Error injection into a descriptor ring entry as it is written, laid out as LINK_INJECT, with bit 2
       selecting the table (0 the ring entry, 1 its enqueue cycle) and bits 17:12 counting the ring writes to
       let pass first. In the ring entry positions 0 to 3 are entry bits 0, 21, 42 and 63, in the enqueue
       cycle they are cycle bits 0, 7, 13 and 19. Positions 4 to 7 are check bits 0, 2, 5 and 7 of either
       code. The result is counted in RING_CORRECTED or RING_UNCORRECTABLE when the entry is read.
   * - 0x078
     - MIDHAUL_RESERVE
     - RW
     - 0x00000200
     - Bits 11:0 words of the shared buffer kept for midhaul while a port is set to midhaul (512 at reset).
       ``qm_accept`` of a backhaul queue also needs this many free words less the words allocated to midhaul
       queues, with the midhaul words of the cycle before. Bit 0 is ignored and reads back as written.
   * - 0x07C
     - MIDHAUL_AGE_LIMIT
     - RW
     - 0x00009897
     - Bits 19:0 cycles a midhaul head may wait (39,063 at reset, 1 ms), with the rules of AGE_LIMIT. 0
       disables.
   * - 0x080
     - MIDHAUL_YIELD
     - RW
     - 0x00000080
     - Bits 9:0 Y, the age from its stamp below which a midhaul head lets a fitting backhaul head go first
       (128 at reset). 0 turns the yield off.
   * - 0x084
     - MIDHAUL_STATUS
     - RO
     - 0x000000FF
     - Bits 7:0 ``queue_idle`` of queues 0 to 7, bits 15:8 queues that hold the midhaul class, bits 27:16
       words allocated to midhaul queues, the frame being stored included. ``queue_idle`` falls in the cycle after a
       frame's first word arrives, which for a two-word frame is two cycles after its pop from the ingress buffer.
   * - 0x088
     - BACKHAUL_SPLIT_WAIT
     - RW
     - 0x00000080
     - Bits 11:0 W, the cycles after its enqueue from which a backhaul head is due and, if it fits no gap, is sent
       split (128 at reset). 0 never splits, the behaviour of release 2.0. A write takes effect in the next cycle,
       so ``qh_due`` shows it one cycle later. A head already due stays due unless W is written to 0.

.. list-table:: Counters
   :header-rows: 1
   :widths: 18 22 6 54

   * - Offset
     - Name
     - Access
     - Counts
   * - 0x050
     - FRAMES_IN
     - RC
     - Frames stored in a queue.
   * - 0x054
     - FRAMES_OUT
     - RC
     - Frames committed, whole or split.
   * - 0x058
     - CORRECTED
     - RC
     - Words read from the shared buffer with a corrected error.
   * - 0x05C
     - UNCORRECTABLE
     - RC
     - Words read from the shared buffer with an uncorrectable error. The frame leaves with err set on
       its last word.
   * - 0x060
     - LINK_CORRECTED
     - RC
     - Link reads, of any copy, with a corrected error. A stored error is corrected and counted at every
       read, because it is not written back.
   * - 0x064
     - LINK_UNCORRECTABLE
     - RC
     - Link reads with an uncorrectable error. Each starts a rebuild unless one is running.
   * - 0x068
     - RING_CORRECTED
     - RC
     - Descriptor ring entries read with a corrected error in the entry or in its enqueue cycle, and none
       uncorrectable. An entry counts once when both are corrected.
   * - 0x06C
     - RING_UNCORRECTABLE
     - RC
     - Descriptor ring entries read with an uncorrectable error in the entry or in its enqueue cycle, once
       for both. An uncorrectable entry starts a rebuild unless one is running. An uncorrectable enqueue cycle
       alone starts none and makes the frame due as soon as it is the head of a backhaul queue.
   * - 0x100 + 0x10p + 4r
     - DROP_p_r
     - RC
     - Frames of port p dropped whole for reason r, as reported on ``drop_reason``.

.. list-table:: Drop reasons
   :header-rows: 1
   :widths: 8 20 72

   * - r
     - Name
     - Frame dropped because
   * - 0
     - CAP
     - at its first word, it would take the queue beyond CAP or the descriptor ring holds 64 frames
   * - 1
     - FULL
     - at its first word, the shared buffer has too few free words
   * - 2
     - UNPLACEABLE
     - it was a stale head and was discarded (for a midhaul queue, at MIDHAUL_AGE_LIMIT). With split backhaul a
       backhaul head goes stale only while midhaul keeps it from the trunk above the load of requirement 3, or with
       BACKHAUL_SPLIT_WAIT at 0 or above AGE_LIMIT
   * - 3
     - UNCORRECTABLE
     - its last word came from the uplink with err set, after an uncorrectable ingress buffer read, or a
       rebuild lost it: it was queued, being stored or offered at its first word while the rebuild ran
