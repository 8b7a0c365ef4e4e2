The MDIO master sits at 0x9000, in the core domain. It sends one Clause 22 frame at a time on the shared MDC and
MDIO lines of the eight PHYs. A write to COMMAND starts a frame, and a read of RESULT returns its outcome once the
frame has ended. A write to a read-only register and an access to any other offset complete with an error.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - COMMAND
     - RW
     - 0x00000000
     - Bits 4:0 the PHY register, bits 9:5 the PHY address, bit 10 write (1) or read (0), bits 31:16 the data of a
       write. Other bits read as 0. A write starts a frame. A write while a frame is in progress completes with an
       error and changes nothing.
   * - 0x004
     - RESULT
     - RO
     - 0x00000000
     - Bits 15:0 the data of the last read frame, bit 16 set when no PHY answered it. A read while a frame is in
       progress is answered when the frame has ended, up to 1,040 core cycles (260 register phases) later.
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - Bit 0 a frame is in progress or about to start. Bit 16 as RESULT bit 16. Answered at once.

A read frame that finds MDIO high in the second turnaround bit sets the no-answer bit. Its data is then whatever the
line carried, which is 0xFFFF from the pull-up when no PHY drives it. A write frame leaves RESULT unchanged, and no
answer to a write can be seen.

.. list-table:: PHY addresses
   :header-rows: 1
   :widths: 30 70

   * - Port p
     - PHY address
   * - 0 to 7
     - p + 1 (1 to 8), set by the PHY's strapping pins

Address 0, which many PHYs also answer as a broadcast address, and addresses 9 to 31 are not used on the board.
