=============================================
Fronthaul aggregation port: prototype map
=============================================

The RTL is written for silicon. Memories sit behind ``fap_mem_sdp``, clock gates behind
``fap_clock_gate`` and dividers behind ``fap_clock_div``. With ``FAP_SILICON`` defined the wrappers take the
SRAM macro, the integrated clock gate cell and the divider. Without it they take the prototype form listed here. The
RGMII and LVDS speed bridges exist only on the prototype.


Memories
========

The device has 208 EBR of 18 kbit. An EBR is 512 × 36 as a pseudo dual-port memory, or 1024 × 18 or 2048 × 9 as a
dual-port memory, so a 288-bit word takes 8 EBR up to 512 words deep, 16 up to 1024 and 32 up to 2048. The EBR
figures below follow from the memory sizes in the RTL and from the form that yosys (``synth_ecp5``) chooses for each
size. The whole design takes 181 DP16KD, the 148 of release 3.2 and 33 for the queue manager's head fetch copy of
its buffer and read-out links. The per-unit counts come from the memory sizes and from the out-of-context syntheses
of the uplink (10 DP16KD), the queue manager (70 DP16KD) and the trunk receive unit (23 DP16KD).

In silicon ``fap_mem_sdp`` takes an SRAM macro for a memory of more than 4,096 bits and builds a smaller one from
flops, because a macro that small is mostly periphery. Every macro carries a code. The codes and what an uncorrectable entry does are given under Memory words and ECC in *Fronthaul aggregation
port: specification*. The trace unit and the host bridge exist only on the prototype, so their memories have no
silicon form.

.. list-table:: Block RAM
   :header-rows: 1
   :widths: 20 12 6 11 20 6 7 18

   * - Memory
     - Unit
     - Count
     - Words × bits
     - Prototype form
     - EBR each
     - EBR in all
     - Silicon form and code
   * - Ingress buffer
     - client port
     - 8
     - 512 × 288
     - 8 EBR of 512 × 36
     - 8
     - 64
     - macro, two (144,135)
   * - Descriptor queue
     - client port
     - 8
     - 512 × 36
     - 1 EBR of 512 × 36, two entries per descriptor
     - 1
     - 8
     - macro, (72,64) per descriptor
   * - Hold line
     - uplink
     - 1
     - 512 × 288
     - 8 EBR of 512 × 36, 34 words between write and read
     - 8
     - 8
     - macro, two (144,135)
   * - Calendar queue
     - uplink
     - 1
     - 512 × 70
     - 2 EBR of 512 × 36
     - 2
     - 2
     - macro, (72,64) over the entry and (72,64) over a copy of port, address and words
   * - Shared buffer, read-out and head fetch copies
     - queue manager
     - 2
     - 2048 × 288
     - 32 EBR of 2048 × 9
     - 32
     - 64
     - two macros, two (144,135) each
   * - Cell links, allocation, read-out and head fetch copies
     - queue manager
     - 3
     - 1024 × 15
     - 1 EBR of 1024 × 18
     - 1
     - 3
     - macro, (15,10)
   * - Descriptor rings
     - queue manager
     - 1
     - 512 × 72
     - 2 EBR of 512 × 36
     - 2
     - 2
     - macro, (72,64)
   * - Enqueue cycles, beside the descriptor rings
     - queue manager
     - 1
     - 512 × 28
     - 1 EBR of 512 × 36
     - 1
     - 1
     - macro, (72,64) shortened to the 20 stored bits
   * - Downlink buffer
     - trunk receive
     - 1
     - 1024 × 288
     - 16 EBR of 1024 × 18
     - 16
     - 16
     - macro, two (144,135)
   * - Page links
     - trunk receive
     - 1
     - 128 × 19
     - 1 EBR of 512 × 36
     - 1
     - 1
     - flops (2,432 bits)
   * - Destination CAM slices
     - trunk receive
     - 6
     - 512 × 36
     - 1 EBR of 512 × 36, two copies of 256 × 36
     - 1
     - 6
     - macro, even parity per byte, repaired from the flop record
   * - Record FIFO
     - trace
     - 1
     - 1024 × 64
     - 4 EBR of 1024 × 18
     - 4
     - 4
     - prototype only
   * - Readout buffer
     - trace
     - 1
     - 512 × 64
     - 2 EBR of 512 × 36
     - 2
     - 2
     - prototype only
   * - Total
     -
     -
     -
     -
     -
     - 181
     -

The codes cost no EBR. The descriptor queue and the rings make room for their check bits by storing fewer bits
(the class comes from the port, the arrival offset has 12 bits and a ring entry keeps 27 stamp bits), and a link of
15 bits still fits a 1024 × 18 EBR. The enqueue cycles of split backhaul could not join the full ring entry, so they
take an EBR of their own, with the 8 check bits of a shortened (72,64) code beside the 20 cycle bits. The head fetch
copy gives the queue manager a second read port for words 0 and 1 of its heads, so that a head is read in while a
frame streams out. A silicon macro with two read ports would serve as well.

Every macro now has a code. The calendar queue gets a second EBR for a copy of the fields that keep a frame's slots,
because its 36-bit entry cannot shed the 7 bits that a SECDED code needs. The destination CAM keeps its byte parity in
the four spare bits of each 36-bit EBR word. The CAM has no mirror of its slices, because the update engine rebuilds
every word it writes from the CAM's record of each entry (32 × 49 bits, flops in silicon and on the prototype). That
record replaces the 6 EBR that a mirror took, and the calendar copy adds one.

.. list-table:: EBR per unit
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Built
     - Requirements' estimate
     - Plan
   * - Client port, each
     - 9
     - 8
     - 9
   * - Fronthaul hold line and scheduler
     - 10
     - 8
     - 8
   * - Backhaul queue manager
     - 70
     - 32
     - 36
   * - Trunk receive and downlink
     - 23
     - 8
     - 16
   * - Trunk LVDS bridges, both
     - 0
     - 8
     - 0
   * - RGMII bridge, each
     - 0
     - 1
     - 1
   * - Trace and HyperRAM controller
     - 6
     - 6
     - 6
   * - Host bridge, registers, clocks and resets
     - 0
     - 2
     - 2
   * - Total
     - 181
     - 136
     - 148

The built total is 181 EBR, 87% of 208, against the requirements' estimate of 136 (65%). The client ports and the
queue manager carry the descriptor memories that the estimate leaves out, the queue manager its head fetch copy,
the uplink adds its calendar queue and the downlink its larger buffer, its page links and the destination CAM. The crossing FIFOs of the RGMII and LVDS bridges
and of the host bridge are 16 words deep or less and sit in distributed RAM, which saves 18 EBR against the estimate.

Distributed RAM
---------------

The smaller memories are mapped to distributed RAM (TRELLIS_DPR16X4, 16 × 4 each) and take no EBR. All of them are
flops in silicon, either because they are written as register arrays (counter banks, head buffer, egress FIFO,
crossing FIFOs) or because they hold 4,096 bits or less, and none carries a code.

.. list-table::
   :header-rows: 1
   :widths: 34 18 10 38

   * - Memory
     - Unit
     - Count
     - Words × bits
   * - Counter bank
     - client port
     - 8
     - 15 × 32
   * - Counter bank
     - RGMII bridge
     - 8
     - 8 × 32
   * - Counter banks (trunk events, corrected and uncorrectable reads)
     - uplink
     - 3
     - 8 × 32
   * - Counter banks (traffic and table checks, drops of queues 0 to 3 and 4 to 7)
     - queue manager
     - 3
     - 8 × 32, 16 × 32, 16 × 32
   * - Egress FIFO
     - uplink
     - 1
     - 32 × 28
   * - Head buffer, words 0 and 1 of each head, and a second bank for the next frame of a midhaul queue
     - queue manager
     - 2
     - 16 × 270
   * - Next-page table and free page list
     - trunk receive
     - 2
     - 128 × 7
   * - Counter bank
     - trunk receive
     - 1
     - 32 × 32
   * - Destination entry store and the CAM's copy of each entry's address
     - trunk receive
     - 2
     - 32 × 52, 32 × 48
   * - Receive and transmit crossing FIFOs
     - RGMII bridge
     - 16
     - 16 × 36
   * - Crossing FIFO
     - trunk LVDS transmit
     - 1
     - 16 × 270
   * - Crossing FIFO
     - trunk LVDS receive
     - 1
     - 16 × 266
   * - Record, command and response crossings
     - trace
     - 3
     - 16 × 65, 4 × 36, 16 × 64
   * - Command and response crossings
     - host bridge
     - 2
     - 4 × 50, 16 × 64

The RGMII and LVDS bridges, the trace unit and the host bridge exist only on the prototype.


Clock gates
===========

Each gated unit holds one ``fap_clock_gate`` and computes its own enable (*Fronthaul aggregation port:
specification*, Clock gates). With ``FAP_SILICON`` the cell latches the enable while the clock is low and gates the
clock. On the prototype it passes the parent clock, so the gated always blocks run on the same clock net as the rest
of the unit, and the cell's ``clock_on`` output is their clock enable. Memory ports behind a gate take ``clock_on``
in their write and read enables. The register port, the counter banks and the ECC injection register of each unit
are outside the gate.

.. list-table::
   :header-rows: 1
   :widths: 30 6 30 34

   * - Instance
     - Count
     - Enable
     - Prototype form
   * - ``u_core.g_client[p].u_client_rx.u_gate``, p = 0 to 7
     - 8
     - port enabled, frame in reception, ingress buffer not empty, last word, completion, counter event or
       descriptor head pending
     - core clock; ``clock_on`` on the flops of the receive MAC, packing, pointers and completion, on the ingress
       buffer write enable and on both ports of the descriptor queue
   * - ``u_core.u_trunk_rx.g_client[p].u_client_tx.u_gate``, p = 0 to 7
     - 8
     - ``word_load``, a word held, lanes or gap going out
     - core clock; ``clock_on`` on every flop of the transmitter, ``word_room`` included
   * - ``u_core.u_queue_manager.u_gate``
     - 1
     - free list being built, ``qm_wr_valid``, a frame arriving, stored, committed or read out, a prefetch, a
       splice, a discard or a drop report in progress
     - core clock; ``clock_on`` on every flop except the register file, ``qm_accept`` and the counter banks, and on
       both ports of the shared buffer, the two link copies and the descriptor rings
   * - ``u_trace.u_capture_gate``
     - 1
     - capture enabled or starting, a source slot full, a loss count pending
     - core clock; ``clock_on`` on the source slots, the loss count and the time extension state
   * - ``u_trace.u_record_gate``
     - 1
     - an entry in the crossing or the entry stage, records in the FIFO, a burst not yet popped, a flush due
     - HyperRAM clock; ``clock_on`` on the entry stage, the record FIFO pointers, its head and the ring writer, and
       on both ports of the record FIFO

The uplink, the trunk receive unit apart from its client transmitters, the speed bridges and the host bridge have
no gate. The readout side of the trace and its crossings also stay on the parent clocks, because the host reads the
trace while capture is stopped.


Dividers
========

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Divider
     - Silicon
     - Prototype
   * - Register bus clock
     - core/4 from ``fap_clock_div`` in the register decoder
     - core clock, with ``reg_phase`` high one cycle in four from a 2-bit counter. Each register port takes
       ``reg_phase`` at its boundary and samples requests only in that cycle.
   * - MDIO master clock
     - core/80 from ``fap_clock_div`` in ``fap_mdio``, MDC toggling on each of its edges (2.44 MHz)
     - core clock, with a phase enable high one cycle in eight from a 3-bit counter (``HALF_PERIOD`` = 8), which
       gives the same 2.44 MHz MDC. The master's flops take the enable. The register side stays on the register
       bus, passes a command as a toggle that the master takes at its phase, and reads the master's busy flag and
       result, which change only at that phase.

Reset and register bus distribution
===================================

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Net
     - Silicon
     - Prototype
   * - Core reset
     - a buffered reset tree from the core domain's synchronizer
     - the sixteenth primary clock network, through a DCCA in ``fap_clocks``; the fifteen clocks take the other
       fifteen
   * - RGMII transmit and receive resets
     - one synchronizer per domain
     - one more synchronizer in each bridge next to its pins: ``fap_reset_sync`` for receive; for transmit three
       flops that hold the active-high reset, take the clock unit's request and are placed by
       ``flow/floorplan.py`` next to the TXD0 pin (both marked keep so that synthesis does not merge them)
   * - Register bus
     - driven from the decoder to the units
     - one flop stage in front of each unit (``fap_reg_stage``), so the bus crosses the device from flop to flop;
       the stage is also correct RTL for silicon and costs one cycle per access

The prototype clocking has no silicon counterpart. PLL A and PLL B, the two CLKDIVF dividers by 3.5, the edge
clock buffers and the I/O cells of the RGMII and LVDS bridges are described under Clocks and Trunk link in
*Fronthaul aggregation port: specification*.
