# Run 37: midhaul read-in, hold and deferral

Tree: the RTL of 530cdeb. The queue manager and scheduler changes below came out of the benches of the two units
alone, run against the premises of the midhaul delay derivation (*Fronthaul aggregation port: specification*,
Midhaul), and of the midhaul cases of the two-board testbench. The benches ran with `make unit-qm unit-qm-next
unit-qm-planted unit-scheduler unit-scheduler-planted`, the cases with `scripts/run_tb.py`.

## What the benches found

The queue manager bench of run 35 measured the time from a midhaul commit to the next head of the same queue and
failed on 44 cycles, against a statement of 4 cycles that the derivation did not use. We replaced it with the
premises that the derivation does use, and each of them found a fault:

- Prefetch order. The read port picked among midhaul queues by the enqueue order of each queue's head, also when
  it read the frame behind that head. The next frame of an old head went ahead of another queue's head that was
  needed first, and in the case traced (cycle 6366 of seed 1) the head that mattered waited 40 cycles for the two
  free read cycles at the end of a 46-word frame. The pick now uses the order of the frame that would be read.
- Backhaul in the gaps. With no midhaul head valid, the scheduler committed backhaul whatever was stored. That
  happened while an old midhaul head was read in and, in every case, in the cycle after a midhaul commit, where the
  committed head still fills the head registers and is masked from ``qh_valid``. After a 2-word midhaul frame the
  next decision is taken from exactly that cycle, and a backhaul frame went ahead of a midhaul frame stored 842
  cycles earlier (seed 1) and 1,698 (seed 9). The delay bound assumes that no backhaul frame delays a midhaul frame
  later than MIDHAUL_YIELD after its enqueue. The queue manager now raises ``qh_held`` for an old midhaul head being
  read in and for the frame behind a midhaul commit, also while that frame is still on its way from the descriptor
  ring, and the scheduler then commits no backhaul frame.
- The yield never applied at the top level. A midhaul commit needs no gap, so a young midhaul head that became valid
  during a fronthaul burst was committed at once, and its words took the first slots of the next gap before a
  backhaul head could be fitted to it. m3_yield counted no yield on board A (run 36). The scheduler now defers a
  young midhaul head while slot t + 2 is fronthaul. Its first word lands in the same slot as before.
- Lost read-in cycles. Besides the 2 cycles of a frame stored too late for the free read cycles, a frame that moves
  up while its word 1 is read into the second bank is read again as a head (3 cycles, seed 5), and a backhaul head
  prefetch under way ends first (up to 5 cycles with the 2 above, seed 6). The derivation counted 2 slots per frame
  of the burst. It now counts 8, which takes the worst case for four fronthaul and two midhaul clients from 1,707.6
  to 1,740.5 cycles, against the target of 1,890.3. The RTL was left as it is here.

## Results on the benches

| Check (unit-qm-next, seeds 1 and 9, the second with 60% fronthaul) | Limit | Before | After |
|---|---|---|---|
| worst time from a stored midhaul frame's enqueue to a backhaul commit | below 128 | 842 and 1,698 | 96 and 97 |
| longest time a queue with a stored midhaul frame shows no head | 11 | 841 and 1,733 | 4 and 4 |
| worst lost cycles between two midhaul commits | 8 | 3 to 5 | 5 and 3 |
| old frame behind a midhaul commit not held | 0 | 3 (seed 9) | 0 |

`unit-qm-next` passes and is now in the CI checks. `unit-qm-planted` rejects four planted copies of the queue manager
(``qh_held`` without its young condition, never raised, without its term for the frame behind a commit, and a
descriptor ring read only every eighth cycle), and `unit-scheduler-planted` three of the scheduler (inverted yield,
no hold, no deferral). No planted copy drove the lost-cycle count over 8; the worst reached was 7.

```
PREMISE backhaul commits 6575: worst cycles since the enqueue of a stored midhaul frame 96 (below 128); 9 decided in the cycle after a midhaul commit, worst for the frame behind it 83
PREMISE no head: at most 4 cycles after the enqueue (limit 11); cycles after a midhaul commit with qh_held 696, with a young frame behind 212, with an old frame behind not held 0 (at most 0 cycles after its enqueue)
PREMISE lost cycles 1150: at most 5 between two midhaul commits (limit 8, cycle 36141); 4950 deferrals, 1929 held cycles with a backhaul head
```

## Fixed path

The derivation adds a fixed path of 20 cycles (descriptor to first read 4, last read to enqueue 6, enqueue to valid
head 6, head view and commit 2, commit lead 2). `scripts/midhaul_fixed_path.py` takes it from the event log of a
case as the least, over every midhaul frame, of its first trunk word less its arrival less its word count, which
is the path of a frame that met no other traffic. The midhaul cases of run 36 give 18 cycles on both boards of
mh_smoke (62 of 170 frames at that figure) and in mh_bound_65. `make flow-checks` rejects three bad logs.

## HyperRAM CK enable placement

The placer estimated hram_clk90 at 67.8 to 83.0 MHz against 100 on six seeds of the midhaul RTL. The clock has one
flop, the CK enable on its falling edge, and the two ODDR cells of CK and CK#, so the path is the half cycle from
that flop through the CK# inverter into the pads. With the CK delay cells in the pads, the placer left the flop in
the middle of the device. `flow/floorplan.py` now puts the flop and the inverter in the logic tile nearest the CK
pad (committed with 960d748), and seed 1 placed at 262.61 MHz.
