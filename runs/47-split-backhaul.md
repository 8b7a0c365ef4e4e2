# Run 47: split backhaul

Tree: main from ccad06f (the specification of split backhaul, *Fronthaul aggregation port: specification*, Split
backhaul), up to the commit of this record. The RTL of the change is that of 63ef8ba (queue manager, scheduler, uplink and trunk receive
write side); later commits change only benches, the testbench, cases and documents. Runs were made on this machine
(15 cores) loaded to 10 to 20 by the routing trial and the case runs beside them.

## Units alone

Each changed unit was timed alone a third above the core clock (52 MHz, seed 1, `make ooc-uplink ooc-qm
ooc-trunk`). The release 2.0 figures were rerun on the same tools and came out as in runs/42.

| Unit | Release 2.0 | Split backhaul | LUT-equivalents, release 2.0 | Split backhaul | Estimate |
|---|---|---|---|---|---|
| uplink (scheduler, calendar, read mux) | 57.84 MHz | 66.64 MHz | 7,799 | 8,267 | 5,500 |
| queue manager | 55.38 MHz | 56.91 MHz | 9,621 | 10,263 | 2,500 |
| trunk receive | 59.81 MHz | 58.94 MHz | 15,616 | 16,104 | 5,000 |

The uplink's critical path runs from the calendar queue's memory through its ECC check, and the queue manager's
through the existing head and midhaul pick; the split pick is on neither. The SPLITS_p bank is 224 of the uplink's
412 new LUTs. The queue manager gains the enqueue cycle table (512 × 28, one EBR, 148 in all) and its due flags. An
earlier queue manager build of nearly the same RTL gave 52.90 MHz, so its margin alone is thin.

## Fault found on the way

A slot could be forced idle right after a backhaul frame's own idle word, because the idle spacing count was read
stale in the cycle that word was sent. It was latent in release 2.0 and became common with split frames committed
behind whole ones. No slot is forced now while the next slot is idle anyway, which is what the model already did
(9512a69).

## Benches of units alone

| Bench | Figures |
|---|---|
| `make unit-scheduler` | due rule from each frame's enqueue cycle, BACKHAUL_SPLIT_WAIT cycled through 128, 0, 40 and 400: 171 split commits with queues 0 to 3 midhaul (82 past a younger fitting head), 1,473 without midhaul with 5,455 fronthaul cuts and 109 forced idle slots inside split frames; a copy with `qh_due` tied low fails with 3,094 errors |
| `make unit-qm` (+split_cases) | `qh_due` against the interface rule in every cycle, 0 misses; the rise at W + 1 cycles after the enqueue for 128, 300 and 1,000; 209 split commits read out word by word on `qm_mh_slot`; FREE_WORDS back to 2,048 and the midhaul count untouched; an uncorrectable enqueue cycle due at once on all eight queues with no rebuild |
| `make unit-qm-next` | a bound run that splits due heads half the time: 1,849 split commits, backhaul commits at most 99 cycles after a midhaul enqueue (premise 128), at most 5 lost cycles (premise 8) |
| `make unit-qm-split` | 175 frames, 94 split, 8.49 M due checks with 0 misses, 63 of 68 rises on the exact cycle, a head kept 2^20 cycles and the wrap of the 20 cycle bits; four planted copies fail |
| `make unit-trunk-mh` | S3: release 2.0 admits a 1522-byte kind 3 frame at the shared limit with 6 spares held and cuts it at its fifth page; the split RTL refuses it at its start word; six cases of a kind 1 start word in the cycle after a kind 3 start at the limit |

## Model

`python3 tb/test_ref_model.py` runs 53 tests, 18 of them on the split rules against a separately written scheduler.
`make model-planted` rejects two planted copies of the model (every head due at once, 14 tests fail; the logged
wait ignored, 5 fail).

## Cases

Every case of the split list and the rest of the list that the change could reach ran on main at b758f75 and later
(the testbench of the merged model and scoreboard, RTL of 63ef8ba), eight side by side. Figures per case:

| Case | Load | Split frames | Drops | Worst fronthaul / midhaul delay |
|---|---|---|---|---|
| r3_512 | release 2.0's case | 10 of 10 of 1000 bytes | none | 227 / - |
| r3_1522 | release 2.0's case | 8 of 8 | none | 574 / - |
| split_512 | row 1, 97% | 120 | none on either board | 227 / - |
| split_1522 | row 2, 66% | 48 | none | 574 / - |
| split_mh | row 3, 79% | 86; MH_FRAMES 90, MH_LATE 0 on backhaul ports | none | 227 / 705 |
| split_s1 | S1, 92%, 1.02 ms | 1,200 of 1,200 | none | 95 / - |
| split_over | 129% | 120 | none on either board | 227 / - |
| split_any_mix | row 1 at the reserve of 27 pages | 120 | 55 of 180 refused at board B (12, 6, 37) | 227 / - |
| split_mh_bound | midhaul behind split frames | 80 | none | 227 / 763 (W_MH 1,740.5) |
| split_accept | acceptance pair | 4 on A, 1 on B in the saturated run | none | 570 and 254 |
| split_reset_open, split_reset_suspended | core resets with a split frame open or suspended | | the cut frame dropped once | |
| split_pull | cable pull at 97% | 90 a board | DROP_KIND3_ABORT 1 on each board | 227 / - |
| split_class | class write while a split frame is open | 1 | refused, accepted later | 574 / - |
| split_wait0 | r3_512 with the wait at 0 | 0 | 9 of 10 unplaceable, as release 2.0 | 227 / - |

Every case in the table passes. Four failed on their first runs, none for the RTL: in the reset cases the model left
a split commit cut by the reset without its busy window and expected a second commit one cycle later, and the
scoreboard required a far stomp for a frame that had never left the transmit FIFO and allowed one stomp where the
specification gives two; split_accept required a split on two ports that split none; split_any_mix had its class
writes refused because four reserves of 27 pages leave no room for another, so the fronthaul ports now take their
class last.

The scoreboard now checks DROP_NO_ROOM of the far board, BH_FRAMES, SPLITS_p and the kind 3 counters in every case.
Of the cases of release 2.0 rerun on this tree, these needed a change, none of the RTL:

| Case | Failure | Change |
|---|---|---|
| r9 | multi_fit_commits 0 against 10: its long frames left split before the pause | BACKHAUL_SPLIT_WAIT 4,000 |
| rebuild | 1 frame dropped by the rebuild against 5: the queued frames had left split | BACKHAUL_SPLIT_WAIT 0 |
| mh_class | the write to midhaul accepted: a4's queue had drained split | BACKHAUL_SPLIT_WAIT 0 |
| class_change, class_change_1200 | DROP_NO_ROOM 82 and 69 on B5 and B6, now checked | allowed; the RTL of release 2.0 gives the same counts |
| cov_registers | BACKHAUL_SPLIT_WAIT and SPLITS_p answered where the sweep expected no register | sweep updated |

The other 51 entries of the list (49 cases and the two model self-tests) passed unchanged; mh_receive, mh_pull, mh_reset_open and mh_reset_suspended were scored with `scoreboard.check_run` on their finished logs after their run script had been stopped. accept_wait0 (the acceptance pair with the wait at 0) passes: no frame split, every decision whole-frame gap-fit in the model's replay, 0 differences between the runs (2,471 s).

## Full-length run

long_split ran for 10.66 ms in 3,952 s on the RTL of cb6b280, a test merge whose RTL differs from 63ef8ba in assertion
messages of the uplink and in the kind 3 admission to a fronthaul port, which the case never sends. A 0.5 ms trial on
main passed with the same figures.

| Figure | Result |
|---|---|
| backhaul offered | 0.30680 of the trunk against the limit 0.30752 (99.8%), ports a4 to a6 of 64 to 1522 bytes, every third 1522 |
| split frames | 2,437 of 3,645 (a4 834, a5 806, a6 797), SPLITS_p equal to the model and the trunk |
| drops | none on either board, far-board DROP_NO_ROOM 0 |
| fronthaul delay | 226 to 227 on A, 72 to 77 on B, bound 721.31 |
| board B uplink at 64 bytes | every port 0.99991 to 1.00000 of line rate toward board A, 59,560 frames delivered |

The same trial on the RTL of release 2.0 loses 131 of 183 frames.

## Trace comparison

`make tb-trace-compare` now requires split frames in every run. On its old traffic the runs sent none and the new
check failed on all three runs of both boards. With saturated backhaul of 64 to 1522 bytes on ports 6 and 7 and two
more fronthaul ports on board B, every trunk word and cycle is equal with capture on, off and with the HyperRAM in
reset (15,701 and 22,148 word changes, 5,045 and 7,126 kind 3 words, 1 and 8 split frames, 609 and 1,053 records lost
in the third run).

## Planted faults

Rows were drawn on the lines changed since ccad06f and committed before each run (`scripts/mutants.py draw --since
ccad06f`).

| Row | Line | Check | Outcome |
|---|---|---|---|
| 15 | scheduler fitting pick, `&&` to `||` | unit-scheduler | caught |
| 16 | scheduler port selects one bit wider | unit-scheduler | equivalent, proved by `scripts/mutant_equiv.py` (416 equivalence cells) |
| 17 | queue manager ring code signals one bit wider | unit-qm-split | equivalent (8,783 cells) |
| 18 | enqueue cycle table one bit wider | unit-qm | equivalent (8,626 cells; the column is removed as constant) |
| 19 | trunk receive, kind 3 pages seen by the next kind 1 start, `&&` to `||` | unit-trunk-mh | survived first, caught once the bench made a kind 1 start after a kind 3 start at the limit |
| 20 | scheduler head view one bit narrower | unit-scheduler | caught |
| 21 | an unused bit select out of range | unit-qm-split | removed, read_slang does not build it |
| 22 | enqueue-lost flags one bit narrower | unit-qm | survived first, caught once the bench lost an enqueue cycle on every queue |
| 23 | second head bank read-in inverted | unit-qm-split | caught |
| 24 | allocation link read, `&&` to `||` | unit-qm | caught |
| 25 | forced idle one cycle later | lint tb-short | survived: the CI cases force no idle word |

Rows 6 and 7 of the midhaul RTL left the table because the change rewrote their lines, and 24 and 25 were drawn in
their place. The CI run before that failed on them:

```
mutant 6: line rtl/uplink/fap_queue_manager.sv:1357 is gone or changed
mutant 7: line rtl/uplink/fap_uplink_scheduler.sv:147 is gone or changed
15 passed, 2 failed
```

## Not run or open

- The cable pull was run with a split frame open, not with one suspended, and split frames did not meet a queue
  manager rebuild at the top level.
- Line coverage, the netlist smoke test, the four-state run and the five full-length runs of release 2.0 were not
  rerun on this RTL, and `make release` was not run.
- long_split ran in full on the RTL of cb6b280, not on 63ef8ba (above).
- The reset cases require the far board's DROP_ERROR only for frames that RX_KIND3_FRAMES shows left the FIFO, so in
  split_reset_suspended the stomp that was counted could not be required.
