# Run 26: check codes on the calendar queue and the destination CAM

## Cause

Three SRAM macros had no code: the uplink's calendar queue, the six destination CAM slices and the mirror of the
slices that the update engine read. A double error in a calendar entry changes the port or word count of a fronthaul
frame whose slots are already booked. One flipped bit in a slice word can turn a miss into a hit on a lower entry and
send the frame to another port.

## Fix

- Calendar queue. Each entry keeps its 36 bits under a (72,64) code shortened to 44 stored bits, and a copy of port,
  first word and words under a second one (26 bits), 70 bits in two EBR. An entry whose own code fails is read with
  the copy's fields, keeps its slots and leaves with err set. CAL_INJECT (0x2034), CAL_CORRECTED and
  CAL_UNCORRECTABLE.
- CAM slices. Even parity per byte in the four spare bits of each 36-bit word. The parity is registered beside the
  match and gates the hit after the flop. A failed lookup is a miss, counted in DROP_MISS and TABLE_CHECK, and its
  key's six words are rewritten in both copies from a flop record of each entry's address and valid flag
  (TABLE_REPAIR). TABLE_INJECT (0x4024) flips bits as the parity check sees them.
- The update engine rebuilds every word it writes from that record, so the mirror and its 6 EBR are gone.

The first CAM version checked the parity in the same cycle as the match tree and took the injection flips onto the
match path. `make ooc-trunk` then placed at 47.02 and 46.83 MHz (seeds 1 and 2, post-placement estimate, 90dd511),
and both runs were stopped before routing. The check was registered in 1e4d2c9. The rebuild compares also took
3,400 LUTs in the lookup alone until the compare bytes were registered a state ahead and the old address was read
from the held-address memory again (cd8d564, 2,400 LUTs above the old lookup). On cd8d564 the placement estimate is
57.37 and 59.09 MHz.

The first run of ecc_tables (RTL cd8d564, case 587562c) failed on its last pair of events. The calendar event of
board A and the CAM event of board B shared a quiet period, so the calendar target from a3 crossed B's armed CAM
first and took the flip. It was dropped as a miss (correctly, by the rule) and the intended target a7 arrived intact.
The other six events passed with every counter step as expected:

```
FAIL ecc_tables (1360 s)
    ecc calendar_copy_double: frame not delivered intact to b3
    ecc b_cam_parity: the frame of a3 at 480218 ns was written into the cam memory while the injection was armed
    ecc b_cam_parity: frame delivered intact, table_miss expected
ACCESS b ecc_b_calendar_double_uncorrectable_after r 203c 00 00000001 299871.328
ACCESS b ecc_b_cam_two_slices_corrected_after r 412c 00 00000001 307238.289
ACCESS b ecc_b_cam_two_slices_uncorrectable_after r 4128 00 00000001 307854.981
```

A CAM event now never shares a quiet period with a calendar event of the other board.

The second run (case 3045578, RTL cd8d564) passed all eight events: every counter stepped by exactly one
as expected and every frame met its fate. It still failed on one line, because the background traffic ended before
the last event's check reads, and the end-of-run block was then scheduled at 476 µs, behind the check at 496 µs:

```
FAIL ecc_tables (1040 s)
    testbench: command line 319: 476000.0 ns after the traffic start reached only at 497867.0 ns
ACCESS b ecc_b_cam_parity_corrected_after r 412c 00 00000002 607250.290
ACCESS b ecc_b_cam_parity_uncorrectable_after r 4128 00 00000002 607866.981
```

The background streams now run one burst longer, which puts the end block at 524.75 µs. That version of the case has
not been run.

## Results

| Check | before (150d7ce) | after (RTL cd8d564) |
|---|---|---|
| `make ooc-uplink`, seeds 1 and 2 (52 MHz) | 67.01 (db0632a, seed 1) | 65.04 and 70.20, 10 DP16KD, 5,304 LUT4, 2,847 FF |
| `make ooc-trunk`, seeds 1 and 2 (52 MHz) | 52.95 (db0632a), 61.81 (4574800) | seed 2: 60.49 routed; seed 1: 57.37 placed, routing not finished at the time of writing |
| trunk receive LUT4, FF, DP16KD | 10,537, 8,544, 29 (b9b0df7) | 12,959, 10,585, 23 |
| `make unit-lookup` | pass | pass: 51,260 lookups, lone entry 7 cycles, full round 315 (bound 348), four planted faults each failing 8 lookups and repaired |
| `make unit-lookup-unchecked` | not present | fails as it must: 117 errors, first a miss of a valid entry |
| `make lint`, `make lint-silicon`, document check | pass | pass |
| short | pass | pass (1,078 s, tb build of cd8d564) |
| table_update | pass | pass (911 s, cd8d564) |
| ecc_tables | not present | all 8 events as expected, one scheduling error of the case itself (above); the fixed case not run |
| rebuild | pass | pass on 90dd511 (the calendar and the unregistered CAM check), not run on cd8d564 |
| ecc | pass | not run to the end on any commit of this change (stopped at 375 µs on 90dd511 to free the machine) |

```
Info: Max frequency for clock 'clk': 65.04 MHz (PASS at 52.00 MHz)
Info: Max frequency for clock 'clk': 70.20 MHz (PASS at 52.00 MHz)
Info: Max frequency for clock 'clk': 60.49 MHz (PASS at 52.00 MHz)      (trunk receive, seed 2)
own bit cleared in the active copy: 8 failed lookups, words rewritten 21 cycles after the fault was planted
lookups checked: 51260, worst lone 7, worst full round 315 (bound 348)
```

## Not run or not checked

- The whole design was not synthesized or routed. The EBR total of 147 comes from the out-of-context syntheses of the
  two changed units.
