# Run 46: queue manager bench, lost cycles and data word errors

Tree: the RTL of 530cdeb (release 2.0, unchanged) with the bench and `mk/unit_qm.mk` of 697ea2f and 1b88d86. Builds
and runs were made on this machine (15 cores shared with a release run, load 8 to 15) with at most two of its cores.

## Lost cycles

Two checks of the queue manager bench had never been seen to fail. The first is the premise of the midhaul delay
bound that at most 8 cycles are lost between two midhaul commits (*Fronthaul aggregation port: specification*,
Midhaul, Queue manager). The correct RTL loses at most 5, and the worst planted copy had reached 7.

We planted three faults that slow the read-in of the next midhaul head and ran each on the three +bound runs:

- The frame behind a midhaul head, once read into the second bank, moves up not ready and is read again as a head
  (`head_ready` without its `bank_flip` term). At most 5, 4 and 3 lost cycles.
- The frame behind is never read into the second bank (`next_wanted` with `head_load` in place of `!head_load`). At
  most 5, 3 and 4, and a word check failed in the run with 60% fronthaul.
- Backhaul head prefetches go ahead of a waiting midhaul frame (`!midhaul_pick_valid` dropped from the backhaul
  prefetch start). At most 7, 8 and 3.

A single late read-in costs 3 or 4 cycles, because the read port is free in the cycles before the next commit
allowed, and that stays inside the 8. The loss passes 8 only when several reads queue in front of the midhaul head.
With the third fault that happens when backhaul reads the heads left behind by backhaul commits while the old
frames of a midhaul backlog wait. The +bound stimulus makes such a backlog every 10,000 cycles, about 20 times a
run, so over 24 seeds the third copy passed 8 on 6 seeds only (9 to 15), and not on seed 6 of the planted runs.

The bench now takes the backlog period as a setting. With a backlog every 1,000 cycles the correct RTL loses at most
3 to 6 cycles on 16 seeds and the third copy 9 to 16, and every one of those runs fails on the lost-cycle check
alone. unit-qm-next runs the correct RTL with that stimulus on seed 6, and unit-qm-planted runs the copy
`prefetch` with it and requires `lost [1-9]` on its miss line. The four older copies keep their run and pattern.

```
MISS 13719: 10 lost cycles before the midhaul commit in cycle 13719
PREMISE misses: held 0, backhaul commit 0, no head 0, lost 1
PREMISE lost cycles 4738: at most 10 between two midhaul commits (limit 8, cycle 13719)
```

| Run (seed 6, yield and backhaul 100%) | Backlog every | Lost cycles, correct RTL | Lost cycles, copy `prefetch` |
|---|---|---|---|
| unit-qm bound, planted runs before | 10,000 | 5 | 7, passes |
| unit-qm-next backlog, planted run now | 1,000 | 5 | 10, fails on lost cycles |

## Data word errors

Planted fault 5 sets a midhaul frame's error flag on an uncorrectable read of any other kind and not on its own. It
survived because the bench injected no data word error. The new +ecc run of unit-qm arms ECC_INJECT in quiet periods
and checks each frame word by word: a double flip leaves the word as read with err on the last word of its own
frame, and CORRECTED and UNCORRECTABLE must step by the reads of the flipped word, which the bench counts from the
slots of each commit.

```
ECC midhaul word 4 double: CORRECTED 0, UNCORRECTABLE 1, 1 reads of the flipped word
ECC midhaul word 3 single: CORRECTED 1, UNCORRECTABLE 0, 1 reads of the flipped word
ECC midhaul word 1 double: CORRECTED 0, UNCORRECTABLE 1, 1 reads of the flipped word
ECC backhaul word 0 double under an open midhaul frame: CORRECTED 0, UNCORRECTABLE 1, 1 reads of the flipped word
ECC backhaul word 5 double: CORRECTED 0, UNCORRECTABLE 1, 1 reads of the flipped word
PHASE ecc: 5 injections, 4 frames sent with err, 610 frames, 9385 words in 15949 cycles
```

The midhaul frame behind the stomped one, a backhaul frame after it and the 48-word midhaul frame open while the
backhaul head took its flips all leave intact. The last case releases the midhaul frame only where the slot map has
fronthaul slots, because the read port has no free cycle under a midhaul frame that takes every slot, and the case
fails if the backhaul head becomes valid after the midhaul frame's last read. On seed 11 the word 1 flip was read
twice and UNCORRECTABLE stepped by 2, as counted. The correct RTL passes on seeds 1 to 20.

`scripts/mutants.py run 5` now reports the row caught by unit-qm, in the +ecc run, both ways:

```
MISS 1097: word port 0 frame 0 index 9: got port 0 frame 0 index 9, sof 0 eof 1 err 0
MISS 1628: word port 2 frame 6 index 47: got port 2 frame 6 index 47, sof 0 eof 1 err 1
mutant 5: caught by unit-qm (rtl/uplink/fap_queue_manager.sv:721 eq_to_ne)
```

Row 5 is marked drawn again, so `make mutants` runs it. A copy whose UNCORRECTABLE counted prefetch reads only failed
the count check in the word 4 and word 5 cases; that copy is not kept.

## Time and what was not run

| Step | Wall time |
|---|---|
| `make unit-qm` from an empty folder (two bench builds, six runs) | 34 s |
| `make unit-qm-next` (three runs) | 7 s |
| `make unit-qm-planted` (five builds and runs) | 100 s |
| `scripts/mutants.py run 5 6` | 38 s |

Row 5 adds one unit-qm copy of about 25 s to `make mutants`, beside row 7 of about 14 minutes, so the CI time should
barely move. It was not measured: neither `make test` nor the whole of `make mutants` was run. mh_receive and the
other cases of the two-board testbench were not run. The bench has no fronthaul path, so a fronthaul frame beside a
midhaul error is not checked here.
