The trunk receive unit takes the frames that arrive on the trunk, checks them, looks up their
destination address and stores them in the shared downlink buffer. From there the read arbiter
feeds the eight client transmitters. The unit runs on the core clock and its registers sit at base
0x4000 of the register bus.

Frame path
~~~~~~~~~~

A frame runs from its start word to its end word. Idle words and cycles without a word may appear
between frames and inside them, and are skipped. The check field of each word belongs to the link
and is ignored here. The FCS is checked at one word per cycle over all bytes of the frame, FCS
included, against the CRC-32 residue. The bytes after the last valid byte of the end word are
cleared, and the residue is compared with its value shifted by that many zero bytes, so the
partial word needs no CRC logic of its own.

The destination address (frame bytes 0 to 5) is compared with all 32 table entries at once. The
lowest valid entry that matches gives the port. A broadcast or multicast address is forwarded only
if an entry holds it, and then to that entry's port alone.

Every frame is counted once in ``RX_FRAMES``. A frame that is not forwarded is counted once more,
under the first reason that applies, in this order:

#. abort: a flush from the link, or a start word before the end word of the frame in progress
   (counted only for a frame that had been admitted);
#. miss: no table entry matches;
#. no room: the port's queue cannot take a frame of maximum size (counted per port);
#. error: a word of the frame carries the error bit;
#. oversize: more than 1522 bytes;
#. runt: fewer than 64 bytes;
#. FCS: the residue does not match.

A frame of one word is never admitted. It is counted as a miss, an error or a runt. Data words
outside a frame are ignored and not counted.

Midhaul frames
~~~~~~~~~~~~~~

Kind 1 and kind 3 words run through one pipeline, a word per cycle, but each kind has a frame
context of its own. The framing stage keeps the index, the error flag and the open flag of each
context, the FCS keeps two CRC states, and the write side keeps a second frame state with its
destination port, class and pages. A word updates only the context of its kind, so a midhaul frame
is suspended while kind 1 frames pass and resumes at its next kind 3 word. The lookup result, the
FCS result and the checks travel with each word through the pipeline, so a midhaul start word and
a kind 1 start word in the next cycle each get their own lookup. The checks and their order are
those of the list above, per context. A kind 3 frame, midhaul or split backhaul, is counted in
``RX_FRAMES`` and in ``RX_KIND3_FRAMES`` at its start word.

.. list-table:: Midhaul events at the receiver
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Result
   * - Kind 3 start word while a midhaul frame is open or suspended
     - The old frame is dropped and counted in ``DROP_KIND3_ABORT`` if it had been admitted. The new
       frame starts in the same cycle.
   * - Kind 3 word other than a start with no midhaul frame open
     - Discarded. The first such word after reset or after a kind 3 start word counts once in
       ``DROP_KIND3_ORPHAN``, so a run of them counts once even when kind 1 frames pass inside it.
       A kind 3 stomp with no midhaul frame open is such a word.
   * - Kind 3 word with eof and err set (a stomp, or an uncorrectable word at the far queue manager)
     - Ends the midhaul frame, which is dropped and counted in ``DROP_ERROR``.
   * - Kind 1 word with eof and err set and no sof while no kind 1 frame is open
     - Taken as the last word of the open or suspended midhaul frame, with the error bit, so that
       frame is dropped and counted in ``DROP_ERROR``. A block that failed its check code arrives
       in this form. With no midhaul frame open the word is ignored.
   * - ``rx_flush``
     - Both contexts are closed. The kind 1 frame is dropped in that cycle and counted in
       ``DROP_ABORT``, the midhaul frame one cycle later and counted in ``DROP_KIND3_ABORT``, both only
       if admitted.
   * - Kind 1 frame to the port of a suspended midhaul frame
     - Both are written. Each joins the port's queue at its own end word.

The flush drops the midhaul frame a cycle late so that the write side never hands back the pages
of both contexts in one cycle. In the cycle after a flush the kind 1 context has no frame open, so
a kind 1 start word there is admitted as usual.

The bench of the unit alone (``make unit-trunk-mh``) drives each row of this table and checks its
counter step, the bytes and order of every frame on the client transmit outputs, and that every
page is free again after each case. ``make unit-trunk-mh-planted`` runs it on a copy in which any
kind 1 word drops the midhaul frame, and must fail.

Destination table
~~~~~~~~~~~~~~~~~

The table is held twice. An entry store answers read-back, and a CAM in 6 EBR answers lookups. The
CAM has one slice per address byte, and bit e of slice s at address b is set when entry e is valid
and its byte s is b. Each slice keeps two copies of its 256 words. Lookups read the active copy,
and a lookup hits entry e when all six slices show bit e.

A slice word is 36 bits: the 32 entry bits and, in bits 35:32, even parity over each of their four
bytes. The spare bits of the 512 × 36 EBR hold it, so the check costs no memory.

An entry is staged in three registers and handed whole to the entry store by a ``DEST_COMMAND``
write. An update engine then carries it into the CAM in the background. It writes the slice words at
the entry's old address and at its new one in the idle copy, swaps the copies and repeats the writes
in the copy that has become idle. Every word it writes is rebuilt from the CAM's own record of each
entry (the address and valid flag that the CAM holds, 32 × 49 flops), never read back from a slice,
so the lookups own the CAM read port and a bad stored word is never carried into a new one.

* A written entry is visible to read-back at once.
* It reaches lookups exactly 7 cycles after the ``DEST_COMMAND`` write when the engine is idle,
  and within 348 cycles (8.9 µs on the prototype) when no repair runs meanwhile, whatever the
  lookup rate. Each repair that starts in that time adds 9 cycles.
* Lookups in between see the old entry, whole. A frame keeps the port of its own lookup.
* An entry written while none is waiting is taken at once. Otherwise waiting entries are taken in
  rising index order from the one taken last, wrapping after 31. Only the newest value of an entry
  is used, so two writes to one entry in quick succession can reach lookups as one. An entry
  written again while it is being taken waits for the next round.
* After a reset the CAM is cleared over 512 cycles. Lookups miss during that time, and commands
  written meanwhile wait for it to end, so the bound counts from the end of the clearing.

The bound comes from the engine's cycle counts. Taking an entry costs 10 cycles, one to fetch it
from the entry store and 9 to change both copies, and the swap falls 6 cycles after the fetch. A
register access holds the entry store for one cycle, and accesses come at most one in four cycles,
so a fetch is delayed by one cycle at most. The search moves on by one index after each update, so
every other entry is taken at most once before the one just written. That gives at most
31 × (10 + 1) + 7 = 348 cycles. The bench of the table alone (``make unit-lookup``) looks up in
every cycle and measures 7 cycles for a lone entry and 313 to 315 cycles for an entry written
just after the search has passed it with the other 31 waiting.

Slice parity
~~~~~~~~~~~~

Every lookup checks the parity of the six words it reads. The check is registered beside the match
and gates the hit after the flop, so the result keeps its two cycles. A lookup with a bad byte in any
of the words is a miss: the frame is dropped and counted in ``DROP_MISS``, and the lookup is counted in
``TABLE_CHECK``. It is never delivered to a port, because a single flipped bit can turn a miss into
a hit on another entry.

The failed lookup's key is then repaired. The engine takes it ahead of any waiting entry, writes the
six rebuilt words at the key's bytes in the idle copy, swaps and writes them in the other copy, and
counts one ``TABLE_REPAIR``. Only one key waits for repair. A lookup that fails while one is waiting
is counted and dropped, and the next lookup that reads its word asks again.

* Both copies of a failed lookup's words are rewritten within 24 cycles of that lookup: 3 cycles to
  the registered check, up to 10 for an update in progress and 10 for the repair.
* A bad word that no lookup reads stays until an update writes that address or a lookup finds it.
  Two flips in one byte of a word pass the parity, so a word left bad for long can still send a
  frame to a wrong port.
* ``TABLE_INJECT`` flips bits of the words that one lookup reads, as seen by the parity check, and
  leaves the stored words as they were. The repair that follows rewrites them unchanged.

.. list-table:: TABLE_INJECT positions
   :header-rows: 1

   * - Position
     - Slice
     - Word bit
   * - 0
     - 0
     - 0 (entry 0)
   * - 1
     - 0
     - 31 (entry 31)
   * - 2
     - 0
     - 32 (parity of entry bits 7:0)
   * - 3
     - 1
     - 8 (entry 8)
   * - 4
     - 2
     - 16 (entry 16)
   * - 5
     - 3
     - 35 (parity of entry bits 31:24)
   * - 6
     - 4
     - 24 (entry 24)
   * - 7
     - 5
     - 7 (entry 7)

Positions 0 and 2 together flip a data bit and the parity of its byte, so the lookup passes the
check with entry 0 changed. No other pair shares a byte.

Downlink buffer
~~~~~~~~~~~~~~~

The buffer holds 1024 words of 288 bits (256 data bits, 14 control bits and two SECDED codes) in
16 EBR. It is managed in 128 pages of 8 words. A frame starts on a new page and its pages are
linked, so a queue is a chain of frames and a frame a chain of pages.

A frame is written as it arrives, and it joins its port's queue at its end word only if every
check passed. The read side returns each page as soon as it has read the page's last word. A frame
is charged by the class of its destination port, and fronthaul is charged differently from the two
shared classes, backhaul and midhaul.

* A fronthaul frame is charged each page when it takes it, at words 0, 8, 16 and so on. It is
  admitted at its start word, and it keeps each further page, while the pages charged to the
  port's reserve stay within ``FRONTHAUL_RESERVE``. A frame that needs a page beyond the reserve
  is cut at that word and counted in ``DROP_NO_ROOM``, and its pages are given back.
* A backhaul frame is charged 6 pages, enough for 1522 bytes, at its start word. It is admitted
  while its port's charge plus 6 pages is within the cap (``BACKHAUL_CAP`` divided by 8) and the
  shared charge is at most the shared pool size less 10 pages. At the end word the unused pages are
  given back, and a dropped frame gives back all 6.

A midhaul destination is charged like backhaul, under the same per-port cap. While a port is set to
midhaul, a backhaul start word is also refused while the shared charge is above the shared pool less
10 pages less ``MIDHAUL_GUARD``, so backhaul cannot take the last pages from midhaul. The guard
limits are kept ready for every count of fronthaul ports, like the pool limits, and follow a
``MIDHAUL_GUARD`` write two cycles later.

The class rule applies to the port of each frame, whatever its kind. A kind 3 frame for a
fronthaul port is charged page by page under that port's reserve, and a kind 1 frame for a midhaul
port is charged 6 pages under its cap.

The midhaul context keeps its frame's pages in a list of six, with its first and current page, and
takes every page from the pool. It holds no spare pages. A dropped midhaul frame is copied whole
into one of two return banks. A bank gives one page per cycle to the free list, in cycles in which
the read side returns none, and each page is taken off the port's charge as it goes, as the read
side does. The unused part of a shared-class charge comes back at the drop.

A midhaul start word is admitted only while a bank will be free for its own drop: one bank must be
empty, or both when the start word also ends an open midhaul frame. Otherwise the frame is refused
and counted in ``DROP_NO_ROOM`` of its port. That takes a second midhaul drop while the pages of
the first are still in a bank, which a working link does not cause.

The kind 1 context keeps the spare pages of a dropped frame as before, and the midhaul context
cannot use them. A kind 3 start word to a backhaul or midhaul port therefore counts the spare pages
against the shared pool. It is admitted while the port's charge plus 6 pages is within the cap and
the shared charge plus the spare pages is at most the shared pool size less 10 pages, less
``MIDHAUL_GUARD`` as well for a backhaul port while a port is set to midhaul. A kind 1 start word
is checked without the spares, because the kind 1 context reuses them before it takes a page from
the pool. A kind 3 start word to a fronthaul port is admitted within its reserve as before, and
also needs the shared charge plus the spare pages to be at most the shared pool size less 4
pages, because the pages that a dropped fronthaul frame leaves as spares are no longer charged to
its reserve. An admitted kind 3 frame then always finds a free page, so it is never cut for want of
one. The spare count keeps the spares that an open kind 1 frame has reused until that frame ends,
so a kind 3 start word can be refused meanwhile with up to 6 pages to spare.

Fronthaul can cut a kind 3 frame right after its start word, so a kind 1 start word can arrive in
the cycle after an admitted kind 3 start word, before the registered room has seen its charge. The
room flags are kept ready for that cycle as well, with the kind 3 frame's 6 pages charged to the
shared pool and to the cap of its port.

The shared pool is 128 pages less ``FRONTHAUL_RESERVE`` for each fronthaul port. Backhaul stops 4
pages short of it because a page freed by the read side reaches the free pool two cycles later, so
a fronthaul frame within its reserve always finds a free page. The specification derives the
reserve for one client's stream, 27 pages for any mix of lengths with four fronthaul ports on the
far board and 12 pages for the 1522-byte frames of eight.

The reserve flags are registered. A page taken in the cycle before is allowed for, because an end
word that opens a page can be followed at once by a start word. A page freed by the read side is
seen by admission two cycles later. The shared pool limits are kept ready for every count of
fronthaul ports and follow a reserve write two cycles later.

``FRONTHAUL_RESERVE`` is set before any port is made fronthaul. A larger value is refused with an
error while a port is set to fronthaul, and any write is refused while a reserve holds a page. A
refused write leaves the old value. Each class change to fronthaul then checks that the reserves
fit, with the rule below, so four destinations can keep 27 pages each and a fifth is refused.

The class of each port comes from the client port's class register. The downlink allows a class
write to port p (``port_class_ready``) only while no page is charged to the port and, for a
backhaul port, while the shared pool could give up a reserve now:

    shared charge + reserve + 12 ≤ 128 − F × reserve

where F counts the fronthaul ports before the change. The client port folds this into its quiet
status and refuses the write otherwise. The reserve is kept for the new fronthaul port, and the 12
pages are a margin for backhaul frames admitted under the old shared limit. The flag is computed in the cycle
before the write is taken, and admission meets the new shared limit two cycles after it, so three
cycles of admissions use the old limit. Frames of either kind are at least two words long, and a
start word inside an open frame of its own kind aborts that frame and returns its charge, so at
most two frames (12 pages) slip in. A change to fronthaul therefore finds its reserve free at once.

Every frame is charged under the class that its port had at the frame's start word, and it keeps
that class until its last page is returned. A frame for the port itself admitted in the cycle of the
write or the cycle before is therefore charged under the old class, and it queues ahead of the
port's first fronthaul frame. No test sends one in that window.

* A backhaul port's pages all count against the shared pool, including those of frames admitted
  while it was set to fronthaul.
* A fronthaul port's frames admitted as backhaul stay in the shared pool until they have left, and
  only its frames admitted as fronthaul count against its reserve.

Note that a backhaul flood that keeps the shared charge above 116 − (F + 1) × reserve pages holds
off every class change to fronthaul. Lowering the caps of the flooded ports lets the pool drain.

Read arbiter and client transmitters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read arbiter grants one buffer read per cycle, round robin among the ports whose transmitter
has room for a word, starting after the port served last. A port waits at most seven cycles. The
word is corrected and lands in the transmitter two cycles after the grant. The end of a frame and
its last byte come from the frame's queue entry. The control bits of the stored word are not used,
so a flipped err bit on its own never marks a frame. ``ECC_CORRECTED`` and
``ECC_UNCORRECTABLE`` count words. A word with an uncorrectable error is sent with every data byte
replaced by the error character (0xFE with its control bit set), so the PHY ends the frame as bad.

Each transmitter sends ``/S/ 55 55 55``, ``55 55 55 D5``, the frame bytes with byte 0 in lane 0,
``/T/`` in the lane after the last byte and idles to the end of that word. It then sends three
idle words, or ``/T/`` and two idle words when the last word is full. The gap to the next start
is therefore at least 12 bytes, and exactly 12 for a frame whose length is a multiple of 4.

A transmitter sends at most four words in any five cycles, the gigabit line rate, and starts a
frame only when two buffer words of it are in hand. At this rate the two words and the arbiter's
worst-case wait leave one cycle of margin per buffer word, so a frame never runs dry once started.

With the port idle, the first word of a frame (``/S/``) is taken 13 or 14 cycles after its end
word is taken from the trunk, depending on the line-rate phase.

Registers
~~~~~~~~~

Offsets are byte addresses from the unit base. Access types are RW (read and write), RO (read only,
a write is refused with an error) and RC (a counter, cleared by a write of any value). Counters
are 32 bits wide and saturate. An event in the cycle of the clearing write leaves the counter at 1,
and a read returns the value before that cycle's event. An access to any other offset completes
with an error.

.. list-table:: Trunk receive registers
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - POOL_STATUS
     - RO
     - 0x00008080
     - [7:0] pages not in use, [15:8] shared pool size in pages, [23:16] pages charged to the
       shared pool
   * - 0x004
     - FRONTHAUL_RESERVE
     - RW
     - 12
     - [7:0] pages kept for each fronthaul port. A write is refused while a reserve holds a page,
       when bits [31:8] are not zero, or when it raises the value while a port is set to fronthaul.
   * - 0x008
     - MIDHAUL_GUARD
     - RW
     - 12
     - [7:0] pages of the shared pool that backhaul leaves for midhaul destinations while a port is set to
       midhaul.
   * - 0x010
     - DEST_ADDRESS_HIGH
     - RW
     - 0
     - [15:0] first two address bytes, the first on the wire in [15:8]
   * - 0x014
     - DEST_ADDRESS_LOW
     - RW
     - 0
     - [31:0] last four address bytes, byte 2 in [31:24]
   * - 0x018
     - DEST_PORT
     - RW
     - 0
     - [2:0] client port, [8] entry valid
   * - 0x01C
     - DEST_COMMAND
     - RW
     - 0
     - [4:0] entry index. A write with [8] set writes the staged entry. A write with [8] clear
       copies the entry into the three staging registers, ready for the next access. A read
       returns the last index.
   * - 0x020
     - ECC_INJECT
     - RW
     - 0
     - Error injection into word P of the next frame written into the downlink buffer, laid out as the client
       port's ECC_INJECT. Only the words of admitted frames are written. The result is counted in
       ECC_CORRECTED or ECC_UNCORRECTABLE when the word is read.
   * - 0x024
     - TABLE_INJECT
     - RW
     - 0
     - Flips on the CAM slice words read by the lookup after P others, laid out as the client port's
       ECC_INJECT, with the positions of the slice parity table. The stored words are not changed.
   * - 0x040 + 4p
     - BACKHAUL_CAP[p]
     - RW
     - 512
     - [10:0] cap of port p in words, used in pages of 8, for a port set to backhaul or midhaul. A cap
       below 48 words admits nothing.
   * - 0x060 + 4p
     - PORT_PAGES[p]
     - RO
     - 0
     - [7:0] pages charged to port p
   * - 0x080 + 4p
     - PORT_QUEUED[p]
     - RO
     - 0
     - [7:0] frames committed to port p and not yet started
   * - 0x100
     - RX_FRAMES
     - RC
     - 0
     - start words of frames
   * - 0x104
     - RX_FORWARDED
     - RC
     - 0
     - frames committed to a port queue
   * - 0x108
     - DROP_FCS
     - RC
     - 0
     - frames dropped for a bad FCS
   * - 0x10C
     - DROP_ERROR
     - RC
     - 0
     - frames dropped for the error bit
   * - 0x110
     - DROP_RUNT
     - RC
     - 0
     - frames dropped below 64 bytes
   * - 0x114
     - DROP_OVERSIZE
     - RC
     - 0
     - frames dropped above 1522 bytes
   * - 0x118
     - DROP_MISS
     - RC
     - 0
     - frames dropped for no matching entry
   * - 0x11C
     - DROP_ABORT
     - RC
     - 0
     - admitted frames cut short by a flush or a new start word
   * - 0x120
     - ECC_CORRECTED
     - RC
     - 0
     - buffer words read with a corrected error
   * - 0x124
     - ECC_UNCORRECTABLE
     - RC
     - 0
     - buffer words read with an uncorrectable error
   * - 0x128
     - TABLE_CHECK
     - RC
     - 0
     - lookups that read a CAM slice word with bad parity, each also counted in DROP_MISS
   * - 0x12C
     - TABLE_REPAIR
     - RC
     - 0
     - repairs of a failed lookup's slice words, both copies
   * - 0x130
     - RX_KIND3_FRAMES
     - RC
     - 0
     - start words of kind 3 frames of any class, also counted in RX_FRAMES
   * - 0x134
     - DROP_KIND3_ABORT
     - RC
     - 0
     - kind 3 frames dropped open or suspended by a new kind 3 start word or a flush
   * - 0x138
     - DROP_KIND3_ORPHAN
     - RC
     - 0
     - runs of kind 3 words with no kind 3 frame open, counted at the first word of each run
   * - 0x200 + 16p
     - TX_FRAMES[p]
     - RC
     - 0
     - frames sent on port p, error frames included
   * - 0x204 + 16p
     - TX_BYTES[p]
     - RC
     - 0
     - bytes of those frames, FCS included, preamble excluded
   * - 0x208 + 16p
     - DROP_NO_ROOM[p]
     - RC
     - 0
     - frames for port p dropped for no room

Reset
~~~~~

A core reset empties the buffer and the queues, clears the table, the staging registers, the
injection registers and every counter, sets each cap to 512 words, and sets the reserve and
``MIDHAUL_GUARD`` to 12 pages. The entry store itself keeps
its contents through a reset, but an entry that has not been written since reads back as zero, so
the table reads back as cleared at once. The CAM takes the 512 cycles given above. Frames in
flight on the trunk or at a client port are lost. The first trunk word after reset is taken, and a
register access in the first reg_phase cycle after reset is served.
