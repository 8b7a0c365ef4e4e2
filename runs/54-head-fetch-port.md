# Run 54: the queue manager's head fetch port

Tree: release 3.2 (11413ec) against the RTL of 0aab4f0, with the queue manager bench of c4f4b9f and e7230a9 and the
abut check of the model in 66d1ac9. Benches at nice 3 to 15 on a machine shared with place and route.

## Cause

Release 3.2 read words 0 and 1 of every head through the read-out port. A midhaul frame that streams out takes every
read cycle of that port except the two before the next commit, and those were spent on the frame needed after the
next commit. Two cases lost slots against Midhaul, Scheduler ("midhaul frames abut each other"):

- A frame stored while the frame ahead streamed, as in a drain that the read mux fills exactly as fast as the trunk
  empties it, missed the two free cycles and was read in only before its own commit, two slots late.
- In a backlog of one queue with no other queue waiting, the frame after the next one was read from the descriptor
  ring only in the cycle after a commit, too late for the free cycles of 3-word frames.

## Change

- A head fetch port: a second copy of the 2048 × 288 buffer and of the read-out links (32 + 1 EBR), written with
  every word a cycle after the buffer, with its own tag pipeline and corrector. Words 0 and 1 of every head go
  through it, so a midhaul frame is read in within a few cycles of reaching the head or the frame behind it.
- A frame behind the head that moves up while it is read takes its head buffer bank along instead of being read
  again as a head.
- A midhaul queue reads its descriptor ring in the commit cycle, so the frame after the next one lands as the next one
  moves into the head.
- A backhaul head is read only in cycles free of backhaul read-out, as in release 1.0, unless a midhaul frame waits.
- The read-ahead pick carries its order and kind down the compare tree, which brought the unit alone back above
  52 MHz.
- ECC events of the two ports in one cycle are carried so both count; LINK_INJECT on the read-out copy covers the
  fetch copy.

The specification's Prefetch order (Midhaul, Queue manager) now gives the rule the benches and the model use: a
midhaul frame stored at least 4 + k + 6 cycles before the first cycle that allows its commit is valid in that cycle,
and only the slot after a two-word frame of its own queue, and two cycles of a backhaul commit's own fetch reads,
can still be lost.

## Queue manager bench

`make unit-qm-next`, +abut run (seed 11), slots lost against that rule:

| Phase | Release 3.2 | 0aab4f0 |
|---|---|---|
| Eight ports at line rate, then a long backlog | 4,356 | 0 (36 judged) |
| One queue, 65-byte backlogs | 1,728 | 0 (1,200 judged) |
| Rate-matched drain of 1400 and 1522-byte frames, three queues | 673 | 0 (473 judged) |
| Two-word frames of two to four queues | 413 | 0 (1,200 judged, 85 excused) |

The bound runs of the same bench, whose lost-cycle premise allows 8 cycles between two midhaul commits, lost 946,
922, 371 and 2,848 cycles on release 3.2 (seed 1 and 6, 60% fronthaul, backlog every 1,000 cycles) and none on
0aab4f0. The release 1.0 comparison, ECC, split and age runs pass unchanged. The planted copies `readahead` (a pick
only when the machine is idle) and `fetchport` (midhaul heads read only in free read-out cycles) fail the +abut
run with 860 and 1,243 abut misses.

## Units alone

`make ooc-qm` settings on four seeds (MHz at a 52 MHz target):

| Seed | Release 3.2 | 337a9ea | 0aab4f0 |
|---|---|---|---|
| 1 | 54.05 | 51.47 | 52.88 |
| 2 | 55.64 | 53.82 | 52.61 |
| 3 | 51.58 | 55.94 | 55.06 |
| 4 | 52.87 | | 52.57 |

The critical path of both releases is the read-ahead pick, a tree of three 11-bit order compares. 337a9ea and the
commits up to 8ba22d6 ran 49.93 to 51.81 on seeds 1 to 3; carrying the order down the tree removed the choice by
index at each level. The unit has 70 DP16KD (37), 8,706 LUT4 (7,820) and 4,238 flops (3,629).

## Top level

With the new abut rule the model judges 24 frames of mh_abut_1522 on release 3.2, 8 of them two slots late, and 9
on 337a9ea and on 0aab4f0 (run 55), none late. Each long frame of the drain is stored 8 cycles before the cycle that
allows its commit, under the 10 that the rule asks, so only the short frames are judged there. mh_abut_65 judges no
frame on either RTL for the same reason and passes on its delays (longest 60 cycles on release 3.2, 59 on 0aab4f0).

## Not checked

- mh_abut_1522 judges no long frame, so a fault that delays the head path by a fixed time would show only at the
  first long frame of the drain, which is not judged.
- The backhaul allowance of two cycles is not exercised by the +abut run, which has no backhaul.
