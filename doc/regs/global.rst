The decoder takes one host access at a time from the host bridge and issues it to one unit in a ``reg_phase``
cycle. An access completes with an error, without reaching any unit, when its address is not a multiple of 4, when no
unit is mapped there, or when the unit's domain is in reset. It also completes with an error when the unit gives no
acknowledge within ACCESS_TIMEOUT register phases (1,024 phases or 4,096 core cycles after reset) or enters reset
while the access waits. The global registers sit in the decoder itself. A write to a read-only register and an access
to an offset not listed complete with an error.

Every unit answers each request exactly once, also after the decoder has given up on it. The decoder keeps an owed
flag per unit, set when it gives up and cleared by that unit's next acknowledge, which it discards and counts in
LATE_ANSWERS. An access to a unit whose flag is set is not issued until the flag clears, so an answer always belongs
to its own request. The phases spent waiting for the flag count against ACCESS_TIMEOUT, and an access whose flag is
still set when the time-out ends completes with an error without reaching the unit.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 16 6 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x46415031
     - Constant.
   * - 0x004
     - SCRATCH
     - RW
     - 0x00000000
     - No effect.
   * - 0x008
     - SOFT_RESET
     - RW
     - 0x00000000
     - Bit d holds domain d in reset while it is 1. Bits 0 (core) and 13 (USB) instead send one reset pulse
       64 core cycles after the write, so its answer can leave first, and read 1 until the pulse has gone.
       The core pulse lasts 8 core cycles and clears this register with the rest of the core domain.
   * - 0x00C
     - PLL_STATUS
     - RO
     - 0x00000000
     - Bit 0 PLL A locked, bit 1 PLL B locked, each through a two-flop synchronizer.
   * - 0x010
     - DOMAIN_RESET
     - RO
     - 0x00003FFF
     - Bit d is 1 while domain d is in reset, seen through a two-flop synchronizer.
   * - 0x014
     - CLOCK_LOSS
     - RO
     - 0x00000000
     - Bit m is 1 while clock monitor m declares its clock lost.
   * - 0x018
     - ACCESS_TIMEOUT
     - RW
     - 0x00000400
     - Bits 15:0, the register phases that an access may take, from 1 to 65,535. A write of 0 completes with an
       error and changes nothing. A new value applies from the next access.
   * - 0x01C
     - LATE_ANSWERS
     - RC
     - 0x00000000
     - Acknowledges that came after the decoder had given up on their access, each discarded.
   * - 0x020
     - HOST_TIMEOUTS
     - RC
     - 0x00000000
     - Partial host requests dropped by the host bridge time-out.
   * - 0x040 + 4m
     - LOSS_COUNT_m
     - RC
     - 0x00000000
     - Losses declared by clock monitor m, m = 0 to 9.
   * - 0x080 + 4m
     - MEASURED_m
     - RO
     - 0x00000000
     - Bits 7:0 the count of clock monitor m in its last window.

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 10 18 72

   * - Bit d
     - Domain
     - Its reset is asserted by
   * - 0
     - core
     - reset pin, PLL A not locked, SOFT_RESET bit 0
   * - 1
     - rgmii_tx
     - reset pin, PLL A not locked, SOFT_RESET bit 1
   * - 2 to 9
     - rgmii_rx0 to 7
     - reset pin, clock monitor d − 2, SOFT_RESET bit d
   * - 10
     - trunk_tx
     - reset pin, PLL B not locked, SOFT_RESET bit 10
   * - 11
     - trunk_rx
     - reset pin, clock monitor 8, SOFT_RESET bit 11
   * - 12
     - hram
     - reset pin, PLL B not locked, SOFT_RESET bit 12
   * - 13
     - usb
     - reset pin, clock monitor 9, SOFT_RESET bit 13

Every reset is asserted asynchronously and released on the third edge of its own clock. A domain whose clock has
stopped stays in reset until the clock returns. The core domain carries the software and monitor requests to the
other domains through one register each, so a core reset alone leaves them running.

Clock monitors
~~~~~~~~~~~~~~

A monitor counts its clock divided by 8 in a Gray counter, samples the count in the core domain and takes the
difference over windows of 128 core cycles (3.28 µs). A window whose count lies outside the limits declares the clock
lost, which holds that domain in reset. Sixteen good windows in a row (52 µs) declare it back. A clock that stops is
therefore declared lost at most two windows (6.6 µs) later.

.. list-table::
   :header-rows: 1
   :widths: 10 24 14 14 16

   * - Monitor m
     - Clock
     - Frequency
     - Count
     - Limits
   * - 0 to 7
     - rgmii_rx0 to 7
     - 125 MHz
     - 51.2
     - 44 to 58
   * - 8
     - trunk_rx (divided)
     - 85.714 MHz
     - 35.1
     - 30 to 40
   * - 9
     - usb
     - 60 MHz
     - 24.6
     - 20 to 28

Phase-locked loops
~~~~~~~~~~~~~~~~~~

Both loops take the 25 MHz oscillator without a reference divider and feed back from their first output. PLL B
sits in the lower-left corner and takes the oscillator on its dedicated input (W2). The pin reaches PLL A through
fabric routing rather than a primary clock.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 10 12 10 14 16

   * - Loop
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output
     - Divider
     - Phase
     - Frequency
     - Clock
   * - A
     - 1
     - 5
     - 625 MHz
     - CLKOP
     - 5
     - 0
     - 125 MHz
     - rgmii_tx
   * - A
     - 1
     - 5
     - 625 MHz
     - CLKOS
     - 16
     - 0
     - 39.0625 MHz
     - core
   * - B
     - 1
     - 12
     - 600 MHz
     - CLKOP
     - 2
     - 0
     - 300 MHz
     - trunk_tx_eclk
   * - B
     - 1
     - 12
     - 600 MHz
     - CLKOS
     - 6
     - 0
     - 100 MHz
     - hram
   * - B
     - 1
     - 12
     - 600 MHz
     - CLKOS2
     - 6
     - 90°
     - 100 MHz
     - hram_clk90

The 90° output is 1.5 VCO periods (2.5 ns) late, set as one coarse and four eighth-period fine phase steps.

Unit selects
~~~~~~~~~~~~

The decoder drives one request bus to all units and a request strobe per unit.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Strobe bit
     - Base
     - Unit and offset passed on
   * - 0 to 7
     - 0x1000 + 0x100 p
     - client port p, bits 7:0 of the address
   * - 8
     - 0x2000
     - uplink, bits 11:0
   * - 9
     - 0x3000
     - queue manager, bits 11:0
   * - 10
     - 0x4000
     - trunk receive and downlink, bits 11:0
   * - 11
     - 0x5000
     - trunk LVDS transmit, bits 11:0
   * - 12
     - 0x6000
     - trunk LVDS receive, bits 11:0
   * - 13
     - 0x7000
     - trace, bits 11:0
   * - 14 to 21
     - 0x8000 + 0x100 p
     - RGMII bridge p, bits 7:0 of the address
   * - 22
     - 0x9000
     - MDIO master, bits 11:0
