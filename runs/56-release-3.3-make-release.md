# Run 56: release 3.3, make release as one target, and midhaul frames beside backhaul

Release 3.3 is still the RTL of 0aab4f0 (run 55). Two changes outside the RTL came first:

- The flow (709b226). `make bitstream` no longer depends on the pnr stage: it packs the routed configuration of SEED
  that is there and fails with "no routed configuration of seed N" when there is none, so it can never place a seed
  again and overwrite its routed log, which ended the full step of run 55. `make full` releases the first seed of
  SEEDS whose place-and-route summary passes, writes its number to `build/pnr/release-seed`, and makes the placement
  picture, bitstream, crossing table check and utilization on that seed; `make io-timing` reads the same file. The
  choice was tried on copies of routed logs with the logs of seeds 1 and 2 made bad (seed 3 released), and `make
  bitstream SEED=9` with no routed seed 9 failed with that message.
- The queue manager bench (b68b692, c9afc28). A fifth +abut phase sets two to five ports to midhaul beside backlogs
  of 2- to 48-word backhaul frames on the other ports, with young and old midhaul frames offered while the backlogs
  are committed, and a ninth planted copy, backhaulread, whose backhaul head read under way keeps waiting for the
  read-out port's free cycles while a midhaul frame waits.

## Midhaul frames beside backhaul

The +abut run of `make unit-qm-next` (`+seed=11 +abut +front=0`), from the test step of the release below on
fa36e75, and the same bench built with the queue manager of release 3.2 (rtl/uplink/fap_queue_manager.sv of 11413ec,
the bench of fa36e75, Verilator 5.046), run outside the make targets on the same machine:

| Phase | Release 3.2 | Release 3.3 |
|---|---|---|
| Line rate, then a long backlog | 4,356 slots lost (5,484 judged) | 0 (36 judged) |
| One queue | 1,728 (1,200 judged) | 0 (1,200 judged) |
| Rate-matched drain | 673 (480 judged) | 0 (473 judged) |
| Two-word frames of two to four queues | 413 (1,200 judged, 88 excused) | 0 (1,200 judged, 85 excused) |
| Beside backhaul | 1,382 (3,150 judged, 131 and 157 excused) | 0 (2,896 judged, 89 and 0 excused) |

The two excused figures of the last phase are the slots after a two-word frame of the same queue and those inside
the allowance for backhaul fetch reads. Release 3.3 made 3,468 backhaul commits in that phase, 3,179 of them with
the fetch reads of a next head, and 2,124 judged frames had such a pair of reads ahead of their own read. The run
took 349,248 cycles (the bench's slot map holds 2^19) and lost no cycle between midhaul commits; release 3.2 lost
3,638 and failed.

Planted copies in `make unit-qm-planted` on fa36e75 (abut and order fields of the bench's miss line): backhaulread
abut 9, readahead abut 860, fetchport abut 2,424, prefetch order 73; young, hold, fill and behind fail on the flag
and premise counts. Only the phase beside backhaul catches backhaulread, and by a thin margin (9 slots lost, 2,960 judged
frames of 3,600, and 3 slots excused for backhaul fetch reads); that phase loses no slot on readahead, which the
two-word phase catches (860 slots).

What the phase does not show:

- The allowance for backhaul fetch reads is never used on release 3.3: the +abut run on seeds 1 to 24 of the same
  binary, run outside the make targets, passed on every seed with 0 slots lost and 0 excused for backhaul fetch reads
  in the phase (2,834 to 2,965 judged frames, 87 to 119 excused after a two-word frame). The rule's lead
  e + 10 + k reaches 17 cycles because k counts every queue with a stored frame, backhaul queues among them, and the
  queue manager starts no backhaul head's fetch reads while a midhaul head is to be read (`midhaul_pick_valid`). So a copy whose backhaul fetch reads took three cycles
  instead of two could still pass.
- The count of fetch pairs ahead of a frame takes every pair that starts after the later of the enqueue and the
  previous commit, so it can excuse more than the pairs that really held the frame's read back; the rule's bound is
  not tight there.

## make release

`make release` ran from `git clone` of fa36e75, whose RTL is that of 0aab4f0, into an empty folder with `build/` an
empty folder, on this machine (15 cores, 47 GB; a new machine of the same kind, with the same tool versions), from
17:26. `python3-docutils` was installed first with `apt-get`, as the package step of `.ci/run` does. Nothing was
stopped or held by hand, and no ECO or metal change was used.

| Step | Started | Ended | Status |
|---|---|---|---|
| synth | 17:26 | 17:33 | pass |
| ooc | 17:26 | 17:48 | pass |
| test | 17:33 | 17:53 | pass |
| four-state | 17:53 | 18:04 | pass |
| tb-trace-compare | 17:26 | 19:00 | pass |
| netlist-smoke | 17:53 | 19:12 | pass |
| tb-long | 17:26 | 19:40 | pass |
| full | 17:33 | 20:47 | pass, released seed 1 |
| io-timing | 20:47 | 20:47 | pass, on seed 1 |
| tb-all | 17:26 | 21:08 | pass |
| tb-coverage | 17:26 | 21:03 | fails (2): one uncovered block without a cause; passes on the same runs below |

```
release: 10 of 11 steps passed, failed: tb-coverage
```

## Layout

The four seeds gave the figures of run 55 to the last digit, clock by clock, with the same netlist: nextpnr is
deterministic for a given netlist and seed, and only its run times differ. The seeds ended 2 h 37 min to 3 h 13 min
after the step started, 47 to 83 minutes inside PNR_TIMEOUT (four hours), at a load of about 30 falling to 5.

| Figure | Seeds 1, 2, 3, 4 |
|---|---|
| core_clk (MHz, target 39.06) | 44.63, 44.02, 45.46, 45.37 |
| lowest RGMII receive clock (125) | 169.81, 152.91, 169.75, 161.71 |
| rgmii_tx_clk (125) | 140.57, 161.66, 168.32, 149.79 |
| trunk_tx_clk (85.73) | 121.64, 143.74, 115.09, 125.20 |
| trunk_rx_clk (85.73) | 131.53, 114.94, 113.30, 111.98 |
| hram_clk, hram_clk90 (100) | 119.89, 118.26, 118.69, 113.74; 251.13, 246.67, 251.13, 251.13 |
| usb_clk (60) | 98.04, 100.91, 101.79, 97.99 |
| hold violations | 0 on every seed |
| SA placement (s) | 553, 685, 667, 575 |
| router1 (s) | 10,384, 8,116, 9,122, 8,991 (run 55: about 11,700, 9,566, 10,583, 10,223 at a higher load) |
| log ended | 20:46, 20:09, 20:26, 20:22 |

`make full` released seed 1, the first whose summary passed, and made its placement picture, its bitstream
(1,889,927 bytes), its crossing check and its utilization; `make io-timing` read seed 1's routed log.

```
pnr summary: routed, 0 clock problems, 0 hold violations
full: released seed 1
4253 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 122 rows, 0 misses
io timing: 0 of 10 windows of the design as built do not close
```

The core's longest path on seed 1 is 22.40 ns (4.60 ns logic, 17.80 ns routing), from the uplink's midhaul slot
register through the commit decision, `qm_commit_port` and the queue manager's fill request into the ring read
address of its block RAM, the path of run 55 (which started at the scheduler's gap register on seed 2). The USB half-clock path leaves 1.16 ns. The crossing
table (doc/crossing_table.rst) and the placement picture (runs/placement.png) are now those of seed 1, the released
seed; the crossing check's good case (tests/cases/crossings/good.json) stays the excerpt of seed 4 from run 55, which
has the same 122 rows. Utilization of seed 1 by unit is that of seed 4 in run 55: 78,583 LUTs (94%), 39,916 FF,
181 EBR; client ports 17,649, trunk receive 16,099, queue manager 13,045 with 70 EBR, RGMII bridges 8,304, uplink
6,862, 4,164 cells without a unit's name.

Units alone (52 MHz for the core): queue manager 52.88 MHz, uplink 62.09, trunk receive 58.94, client receive 65.29,
the figures of run 55.

## Simulation

| Run | Result |
|---|---|
| Full-length runs | 6 of 6 inside their limits, the figures of run 55: long_midhaul midhaul delay 50 to 785 cycles against 1,890; long_split 2,436 split frames, 3,645 and 59,560 backhaul frames all delivered; long_trunk65 trunk at 90.35%; long_min64 trace history 88.08 ms, no record dropped |
| Trace comparison | every trunk word equal with trace on, off and the HyperRAM in reset; 15,649 and 22,124 word changes, 5,045 and 7,100 kind 3 words, 1 and 7 split frames on boards A and B |
| Netlist smoke test | short at pin level, 0 errors in 702 s; the planted LUT fault gives 122 errors |
| Four-state run | 87 signals, 491,481 samples, none unknown after release; the planted flop is caught |
| List | 79 of 79 entries pass in the release's own step (77 cases, the models and the reference model); fixed path 18 cycles on board A and 17 on board B of mh_smoke and 18 in mh_bound_65, against 20 |
| mh_abut_1522, mh_abut_65 | pass; 9 judged frames, none late; 4,704 frames, longest midhaul delay 59 cycles, MH_LATE 0 |
| Line coverage | 98.0%, 5,045 of 5,147 RTL lines over 81 runs, every case passing; the report passed only with the cause row below |
| `make test` | pass in the release's test step (20 minutes); the +abut run and planted copies as above |

## Line coverage

The coverage step ran every entry of the list on the coverage build (79 of 79 passed) and its report failed:

```
uncovered lines by cause: elaboration 20, no case 50, no cause listed 3, testbench limit 15, tool 4, unreachable 10
RTL line coverage: 5045 of 5147 lines, 98.0% (target 90%)
coverage: 1 uncovered blocks have no cause in doc/coverage_causes.csv
```

The block is lines 982 to 984 of the queue manager: the head read machine takes a new midhaul pick while the word 0
read of its midhaul or next frame waits for the head fetch port, which a commit's own fetch reads of the next head
hold. The branch is new with the head fetch port (0aab4f0), and no coverage run had been made on that RTL. No case
of the list meets the cycle. The queue manager bench built with `verilator --coverage-line` reaches it in each of the
five runs of `make unit-qm-next` (265 times in the +abut run, 53 to 134 in the +bound runs) and in none of three
other runs of `make unit-qm` (the mixed, no-fronthaul and split cases runs). doc/coverage_causes.csv now gives the block its cause, `no case`, and
`scripts/coverage_report.py` on the same 81 runs and coverage build, run by hand from the tree of this record,
passed:

```
uncovered lines by cause: elaboration 20, no case 53, testbench limit 15, tool 4, unreachable 10
RTL line coverage: 5045 of 5147 lines, 98.0% (target 90%)
```

No row of the table was left without a block. Release 3.0 gave 98.1% (4,989 of 5,088, run 49); the uplink folder
gained 55 lines, 52 of them covered, and the common folder four, all covered.

## Not run or not met

- `make release` passed 10 of 11 steps as one target. The coverage step failed on the cause table, which now holds
  the new block; the report passes on the same runs, but the whole target was not run again from the fixed tree,
  which takes about 3 hours 45 minutes here.

## CI

`.ci/run` from a clean clone with an empty HOME passed from fa36e75 in 79.7 minutes at nice 12 beside this release,
and from a09b09b, which holds this record, in 14.7 minutes with nothing else running (16 planted rows caught in
each).
