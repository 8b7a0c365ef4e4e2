# Run 20: downlink reserve for mixed frame lengths

## Cause

class_change dropped one fronthaul frame as no room. A frame in reception was charged 6 pages whatever its length,
and short frames that follow a long one reach the downlink while the long one is still being sent. A 92-byte frame
met 7 pages held by a 1478-byte, an 813-byte and a 92-byte frame and was charged 6 more, 13 against the reserve of 12.

The specification (Downlink) now derives the reserve for any mix. The worst mix is a 1522-byte frame followed by
64-byte frames at line rate. It needs 21 pages per destination with one fronthaul port on the far board and 34 with
eight, so eight destinations with mixed lengths cannot be covered by 128 pages of 8 words.

## Fix

- A fronthaul frame is charged each page as it takes it, and a frame that needs a page beyond its reserve is cut
  there and counted in DROP_NO_ROOM. Backhaul keeps its 6-page charge and stops 4 pages short of its pool.
- The reserve is a register, FRONTHAUL_RESERVE (0x4004, 12 pages at reset). It may grow only while no port is
  fronthaul, and each class change to fronthaul checks that the reserves fit.
- reserve_mix runs four fronthaul ports each way, each sending a 1522-byte frame and then 32 frames of 64 bytes
  every 60 µs, with one port's long frame waiting 144 cycles in turn, and board B keeping 27 pages per destination.

The first version summed the eight reserves with a chain of adders in front of class_ready and missed the 52 MHz
target of `make ooc-trunk` at 44.8 MHz. The pool limits are now registered for each count of fronthaul ports.

## Results

| Check | before (48bf379) | after |
|---|---|---|
| class_change | 1 frame dropped as no room | pass (1b559bf, b9b0df7) |
| class_change_1200 | pass | pass (1b559bf, b9b0df7) |
| reserve_mix | not present | pass: 1,056 of 1,056 frames delivered, 871 of them contended on board A, reserve read back 27, shared pool 20 pages, a write of 28 refused (RTL b9b0df7, case d53617f) |
| short, bunching, downlink, table_update | pass | pass (b9b0df7) |
| `make ooc-trunk`, Fmax seed 1, target 52 MHz | 55.64 (6465a5b) | 44.78 (241d630), 61.25 (b9b0df7) |
| LUT4, CCU2C, FF, DP16KD | | 10,537, 873, 8,544, 29 (b9b0df7), no MULT18X18D |

```
Info: Max frequency for clock 'clk': 61.25 MHz (PASS at 52.00 MHz)
REGW b 4004 0000001b 00 111613.798
REGW b 4004 0000001c 01 116630.665
REGR b reserve 4004 00 0000001b 117614.038
REGR b pool 4000 00 00001480 118647.413
```

The first reserve_mix run also failed on its own event times, because register writes 0.25 µs apart could not be
issued that fast. The events were spread to 1 µs apart.

## Smaller reserve

The same case with FRONTHAUL_RESERVE at 21 pages, the figure for one fronthaul port on the far board, was run once
from a copy of the case that is not kept. It fails as it should: 1,008 of 1,056 frames delivered, and DROP_NO_ROOM
reads 10, 8, 10 and 20 for destinations 0 to 3.

## Not checked

No register shows the peak page count of a destination, so reserve_mix shows that 27 pages suffice and 21 do not,
but not how close the stream came to 27. Reserves of 22 to 26 pages were not run.
