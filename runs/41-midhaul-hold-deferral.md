# Run 41: midhaul cases with the hold and the deferral

Tree: the RTL of e8e80c2, whose queue manager raises `qh_held` while an old midhaul head is read in and whose
scheduler commits no backhaul frame while it is high and defers a young midhaul head while slot t + 2 is fronthaul.
The testbench is that of this record's commits. The probe logs `qh_held` in its QH lines and the reference model
replays both rules. Every case ran with `scripts/run_tb.py` on one build (`--jobs 3`, three simulations side by side)
on a machine loaded to 13 to 20 by other runs.

## Model and unit tests

The pick of the replay now takes `qh_held` of the cycle before and, like the RTL, keeps every backhaul head back
while a bit of it is set, the yield included. A young oldest valid midhaul head with a zero gap gives no commit.
The unit tests build logs with the scheduler of the test file, which has both rules and a switch for each. Each
rule has a directed test that must pass with the rule and fail without it in three ways: the log of a scheduler
without the rule, the model with the rule taken out (the pick called with the gap never zero, or with `qh_held`
low), and a copy of `ref_model.py` with the lines of the rule deleted. The deleted copies failed 4 and 3 of the 35
tests:

```
no deferral: FAIL test_deferral, test_golden_schedule_defers, test_golden_schedule_passes, test_yield_on_and_off
no hold:     FAIL test_hold, test_hold_keeps_the_yield_back, test_yield_on_and_off
```

The logs of this run fail the same way. The model without the deferral gives 20 decision errors or more on
m3_yield and mh_forced_idle, and the model without the hold on mh_bound_1522 and mh_accept saturated, for example:

```
a: cycle 4580: commit of no port, the heads of cycle 4579 (valid 10, held 00, gap 0) give port 4
a: cycle 6148: commit of no port, the heads of cycle 6147 (valid c0, held 20, gap 49) give port 6
```

## Yield on board A

m3_yield counted no yield in run 36. A young 64-byte midhaul head became valid during a fronthaul frame and was
committed at once, so its two words took the first slots of the next gap, and the gap that was left no longer
fitted the 736-byte frame. With the deferral the commit waits for the gap, the backhaul head that fits goes by the
yield, and YIELDS reads 73 on board A, equal to the replay (2,373 deferred cycles). The case now requires at least
one yield on board A.

## Forced idle

No case had forced an idle word before, because no case filled the trunk for 1,024 cycles. mh_forced_idle lets the
four fronthaul ports of board A complete a 1522-byte frame together and then send 65-byte frames at line rate beside
four midhaul ports of 65-byte frames. The 192 words land at once and drain at 0.096 words a cycle, so the trunk has
no free slot for about 2,000 cycles. Board A forced one idle word, FORCED_IDLE reads 1 as the replay gives, and
board B, 200 ppm slower, dropped 4 idle words with no check failure and its first training as the only retrain.

The first version sent a 1522-byte frame on all eight ports, which forced 3 idle words, but the client ports of
board B could not catch up with the frames queued behind their 1522-byte frame. They dropped 958 frames of the
fronthaul ports and 50 of the midhaul ports for no room (NO_ROOM 229 to 247 on ports 0 to 3 and 10 to 16 on ports 4
to 7), and the case failed with 1,016 errors. The 1522-byte frames now go to the
fronthaul ports only and carry an unknown destination, so board B drops them at its table (4 misses) and its ports
see line-rate 65-byte traffic only.

## Results

Worst midhaul delays are in cycles against the derived worst case W_MH and the target of the board's port counts.
Yields and forced idle words are the counters of boards A and B, each equal to the replay.

| Case | Result | Worst midhaul delay A, B | W_MH, target (A) | Yields A, B | Forced idle A, B | Backhaul drops |
|---|---|---|---|---|---|---|
| mh_accept idle, saturated | pass | 660, 676 (saturated) | 1,707.6, 1,890.3 | 40, 14 | 0, 0 | none |
| mh_bound_1522 | pass | 823, none | 1,707.6, 1,890.3 | 5, 0 | 0, 0 | none |
| mh_bound_65 | pass | 671, none | 1,707.6, 1,890.3 | 3, 0 | 0, 0 | none |
| mh_bound_512 | pass | 730, none | 1,707.6, 1,890.3 | 4, 0 | 0, 0 | none |
| mh_bound_65x4 | pass | 64, none | 1,901.3, 2,244.2 | 0, 0 | 0, 0 | no backhaul port |
| m3_yield | pass | 131, none | 1,610.7, 1,713.4 | 73, 0 | 0, 0 | none of 95 |
| mh_forced_idle | pass | 413, none | 1,901.3, 2,244.2 | 0, 0 | 1, 0 | no backhaul port |
| mh_receive | pass | 663, none | 1,707.6, 1,890.3 | 0, 0 | 0, 0 | none |
| mh_pull | pass | 639, 665 | 1,142.7, 1,283.0 | 0, 0 | 0, 0 | none |
| mh_reset_open | pass | 738, 705 | 1,142.7, 1,283.0 | 0, 0 | 0, 0 | none |
| mh_reset_suspended | pass | 686, 686 | 1,142.7, 1,283.0 | 0, 0 | 0, 0 | none |
| mh_class | pass | 780, none | 1,804.4, 2,067.2 | 0, 0 | 0, 0 | none |
| mh_guard | pass | 620, none | 780.2, 853.1 | 0, 0 | 0, 0 | none |
| mh_late | pass | 854, none | 1,707.6, 1,890.3 | 0, 0 | 0, 0 | none |
| first_cycle_mh | pass | 588, 605 | 3,066.6, 3,348.7 | 0, 0 | 0, 0 | none |
| mh_smoke | pass | 684, 598 | 1,376.8, 1,534.8 | 0, 23 | 0, 0 | none |
| short, r9 | pass | | | | | none |
| r3_512 | pass | | | | | port 4: 9 of 10 unplaceable, as in release 1.0 |
| r3_1522 | pass | | | | | port 7: 8 of 8 unplaceable, as in release 1.0 |
| accept idle, saturated | pass | | | | | none of 4,000 and 1,200 |

The worst midhaul delays are those of run 36 except in m3_yield (131 against 109), whose midhaul heads now wait
for the yielded backhaul frames, and mh_bound_65x4 (64 against 67). The fronthaul delay stayed inside its bound everywhere
(worst 718 against 721.31). In accept the fronthaul egress cycles of the two runs were equal (0 differences), and
4,200 and 1,280 trace records matched in the saturated run. The replay counted holds in mh_bound_1522 (28 cycles), mh_bound_65 (26), mh_accept
saturated (63 and 17), mh_guard (4) and mh_smoke (2), and deferrals in eight cases.

m3_yield against the rederived table of Backhaul with midhaul: port 5's 736-byte frames (23 words) are in the "fits
some gaps" row for 64-byte midhaul and may drop, and none of its 15 did. Ports 6 and 7 (64 to 672 bytes, 21 words or
less) are in the "fits every gap" row and must not drop, and none of their 80 did. Every queue manager drop counter
of board A reads 0.

## Not run

The trace comparison, the coverage run, the full-length runs and `make release` were not run on this RTL, and the
whole list was not run as one. The batch of 22 entries ended with 21 passed and the first version of
mh_forced_idle failed, and the fixed case then passed alone on the same build (312 s). That the idle word forced on board A is one of those that board B dropped is not
shown, only that board B's rate matching dropped idle words in the same run.
