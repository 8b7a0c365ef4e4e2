RGMII bridge registers
======================

The bridge of port P sits at 0x8000 + 0x100 * P. Registers are 32 bits wide. Counters (access WC)
saturate and are cleared by a write of any value. A read returns the count without the events of the
core cycle in which the request is taken, and an event that reaches the counter in the cycle of a clear
leaves it at 1. Events from the 125 MHz domains reach the counters a few core cycles late, and events lost while
either side of their crossing is in reset are not counted.

.. list-table:: Status
   :header-rows: 1
   :widths: 8 12 6 10 64

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - STATUS
     - RO
     - 0xP0000060
     - Bit 0 link, bits 2:1 speed (0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s) and bit 3 full duplex, all
       from the PHY's in-band status. Bit 4 port up, set at a word boundary between frames once link
       is 1 and speed is 1000 Mb/s. Bit 5 receive FIFO flushing and bit 6 transmit FIFO flushing,
       which clear once both sides of the FIFO are out of reset. Bits 30:28 port number. A write
       completes with an error.

.. list-table:: Receive data delay
   :header-rows: 1
   :widths: 8 12 6 10 64

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x004
     - RX_DELAY
     - RW
     - 0x00000D0D
     - Bits 6:0 the DELAYF setting of RXD[3:0] and RX_CTL in taps (0 to 127), written by the host. Bits 14:8 the
       setting now in the cells, read-only. Bit 16 moving, read-only, set while the two differ. A core reset loads
       13 taps into the cells. After a write the cells step one tap every three core cycles (76.8 ns) towards the
       new setting, so 127 taps take 9.8 µs. A frame received while the cells move can arrive corrupted. The other
       bits read 0 and are ignored on write.

.. list-table:: Counters
   :header-rows: 1
   :widths: 8 18 6 68

   * - Offset
     - Name
     - Access
     - Counts
   * - 0x010
     - RX_FRAMES
     - WC
     - Frames passed to the client port with their terminate.
   * - 0x014
     - RX_ERRORS
     - WC
     - Frames passed on with an error character for RX_ER.
   * - 0x018
     - PREAMBLE_ERRORS
     - WC
     - Frames whose preamble held a byte other than 0x55 before the SFD, a wrong SFD included, or RX_ER,
       or that ended before their SFD.
   * - 0x01C
     - RX_OVERFLOWS
     - WC
     - Frames cut because the receive FIFO was full. A cut frame is closed with an error character. A frame that
       begins before that error character is in the FIFO is dropped whole and counted here, whatever its preamble.
   * - 0x020
     - DOWN_DROPS
     - WC
     - Frames received while the port was down.
   * - 0x024
     - RX_FLUSHES
     - WC
     - Resets of the receive FIFO, from either side.
   * - 0x028
     - TX_FRAMES
     - WC
     - Frames sent to the PHY.
   * - 0x02C
     - TX_UNDERRUNS
     - WC
     - Frames cut with TX_ER because the transmit FIFO ran dry.

Any other offset completes with an error.
