# Run 49: release 3.0, make release as one target

`make release` from `git clone` of be66270 into an empty folder with `build/` an empty folder, on this machine (15
cores, 47 GB), started at 01:44 and ended at 05:53. The RTL, constraints and flow of be66270 are those of 63ef8ba
with the floorplan of b122fb6, the split backhaul RTL of runs 47 and 48. The machine was loaded to 20 to 37 by the
release's own steps, a helper build and case runs at nice 15, and a CI dry run near the end.

## Steps

| Step | Started | Ended | Status |
|---|---|---|---|
| tb-long | 01:44 | 04:16 | pass |
| synth | 01:44 | 01:52 | pass |
| full | 01:52 | 04:26 | pass |
| test | 01:52 | 02:12 | pass |
| tb-all | 01:44 | 05:53 | pass |
| tb-coverage | 01:44 | 05:49 | fails (2), passes after the cause table fix below |
| tb-trace-compare | 01:44 | 03:03 | pass |
| ooc | 01:44 | 02:07 | pass |
| netlist-smoke | 02:12 | 03:35 | pass |
| four-state | 02:12 | 02:22 | pass |
| io-timing | 04:26 | 04:26 | pass |

```
release: 10 of 11 steps passed, failed: tb-coverage
```

## Figures against runs 47 and 48

The routed seeds are the placements of run 48: every seed's summary is byte for byte that of run 48, and the
bitstream of seed 1, the placement picture and the crossing table are byte for byte the committed ones. The units
alone and the full-length runs of release 2.0 give the figures of release 2.0.

| Figure | Runs 47 and 48, or release 2.0 | This run |
|---|---|---|
| core_clk, seeds 1 to 4 (MHz) | 50.23, 49.41, 50.74, 48.94 (run 48) | same |
| every other clock, every seed | met (run 48) | same figures |
| hold violations, every seed | 0 | 0 |
| router1 a seed (s) | 7,469 to 7,680 | 7,754 to 7,918 |
| a seed from start to end (s), against the stop at 10,800 | about 9,000 | 8,949 to 9,121 |
| LUTs after packing, EBR | 77,819 (93%), 148 | 77,819, 148 |
| crossings | 121 rows, 4,253 capture pins, no miss | same |
| I/O windows open | 0 of 10 | 0 of 10 |
| uplink, queue manager, trunk receive alone (MHz; LUT-equivalents) | 66.64, 56.91, 58.94; 8,267, 10,263, 16,104 (run 47) | same |
| client port receive alone (MHz) | 65.29 (release 2.0) | 65.29 |
| long_min64 | every port within 0.01% of line rate, trace 11.905 M records/s, drop 0, 88.1 ms (release 2.0) | same, 99 minutes |
| long_max1522 | trunk 79.69% and 79.68% | same, 71 minutes |
| long_trunk65 | trunk 90.35%, delay 73 to 92 against 912 | same, 50 minutes |
| long_train | 0.794 and 0.717 ms, relink 0.768 and 0.742 ms | same, 23 minutes |
| long_midhaul | midhaul delay 50 to 785 against 1,890, fronthaul 73 to 617 against 721 | same, 58 minutes |
| long_split | 10.66 ms, 99.8% of the limit, 2,437 of 3,645 split, no drop (cb6b280, run 47) | same on be66270, 66 minutes |
| trace comparison, word changes a and b | 15,701 and 22,148, split frames 1 and 8 (run 47) | same, equal in the three runs |
| list | 73 of 73 (run 47) | 73 of 73; the 71 cases scored again with the final scoreboard, 71 pass |
| line coverage | not run on the split RTL | 98.1% (4,989 of 5,088) once the cause table was fixed; the step failed before |
| netlist smoke test | not run on the split RTL | short at pin level, 0 errors in 801 s; the planted LUT fault 122 errors, rejected |
| four-state run | not run on the split RTL | 87 output pins and pad enables, 491,481 samples, none unknown; a flop without its reset caught |
| planted faults in `make test` | 16 of 16 active rows caught (run 47) | 16 caught |

long_split ran in full on main for the first time here: board A at 30.68% backhaul slots against a limit of 30.75%,
every backhaul frame of both boards delivered, fronthaul delay 226 to 227 against 721.31 on board A and 72 to 77 on
board B, whose four backhaul ports send 64-byte frames at line rate (1,488.05 frames/ms against 1,488.10), so board
B's uplink and board A's downlink run at 64 bytes. Board B splits no frame, because its gaps fit every 64-byte frame.

## The coverage step

The coverage runs passed, 73 of 73 entries and 75 runs, and the report counted 98.1% of the RTL lines. It then failed,
as it must, on 8 uncovered blocks without a cause, all in the queue manager:

```
cause listed for rtl/uplink/fap_queue_manager.sv:333-335 but no uncovered block lies there
uncovered lines by cause: elaboration 20, no case 31, no cause listed 19, testbench limit 15, tool 4, unreachable 10
RTL line coverage: 4989 of 5088 lines, 98.1% (target 90%)
coverage: 8 uncovered blocks have no cause in doc/coverage_causes.csv
```

The cause table had not been brought to the split RTL, whose queue manager moved the five blocks of release 2.0 by
38 to 84 lines. One of them is now two blocks, because a line inside it is covered, and two lines are new: the
enqueue cycle table as the target of RING_INJECT, which no case of the list selects and `make unit-qm` does on every
queue. 1e99c11 moves the rows and adds the new ones. `make coverage-report` on the same 75 runs in the release's
folder, with be66270 checked out and only the cause table of 1e99c11 in place, then passes:

```
uncovered lines by cause: elaboration 20, no case 50, testbench limit 15, tool 4, unreachable 10
RTL line coverage: 4989 of 5088 lines, 98.1% (target 90%)
```

The whole target was not run again from the fixed tree, so `make release` as one target stands at 10 of 11 steps.

## Trees after be66270

Later commits change documents, scripts and testbench cases only: the hand-off documents (c58fb84), the utilization
script (08692fe), `run_tb.py score` (37edd80), split_pull_suspended and split_rebuild with new probe lines and
scoreboard checks (67f6a2b) and the cause table (1e99c11). On them:

- The 71 cases of the release's list (73 entries less models and ref_model) were scored again from the release's
  stored runs with the scoreboard of 67f6a2b (`run_tb.py score`): 71 pass.
- split_pull_suspended and split_rebuild passed on the testbench of 67f6a2b (756 s and 677 s).
- CI from a clean clone of 67f6a2b with an empty HOME passed in 16 minutes 42 seconds, beside the list and coverage
  runs of the release at a load of 15 to 24; 16 planted faults caught.
- The whole list of 75 entries ran again on one build of the testbench of 67f6a2b (the RTL of 63ef8ba), up to
  twelve side by side on the machine after the release: split_pull_suspended and split_rebuild first, then models,
  ref_model and 17 cases in an invocation that was stopped to run the other 54 with more cases side by side.
  `make tb-score` on that build then scored every stored run of the list with the final scoreboard:

```
73 passed, 0 failed
```

## Routing time

Router1 took 7,754 to 7,918 s a seed, 3% to 5% above run 48, and each seed ended 8,949 to 9,121 s after it started
against the flow's stop at 10,800 s, so 28 to 31 minutes were left on this machine at a load of 20 to 30. At the
same router iteration the seeds ran 1% to 10% behind run 48 while the list, the coverage runs, the six full-length
runs and the netlist testbench build shared the cores, and caught up to 3% to 5% behind once the full-length runs
had ended. A machine a fifth slower would reach the stop.

## Utilization per unit

`scripts/unit_utilization.py` on the routed netlist of seed 1 (`make utilization SEED=1` on later trees; the total
equals the log's 77,819). The estimates are those of the requirements' unit table.

| Unit | LUTs | FF | EBR | Estimate, LUTs |
|---|---|---|---|---|
| client ports (8) | 17,468 | 6,201 | 72 | 17,600 |
| trunk receive unit | 15,798 | 10,610 | 23 | 5,000 (trunk MAC both ways) |
| queue manager | 10,812 | 3,568 | 37 | 2,500 |
| RGMII bridges (8) | 8,655 | 5,082 | 0 | 4,800 |
| uplink (hold line, scheduler, calendar, read mux, trunk transmit) | 8,339 | 3,591 | 10 | 5,500 |
| LVDS bridges, receive and transmit | 3,999 | 4,223 | 0 | 4,200 |
| trace and HyperRAM controller | 2,547 | 1,914 | 6 | 3,000 |
| registers, register bus stages, host bridge, clocks, monitors, MDIO, I/O wrappers | 5,903 | 3,917 | 0 | 2,000 |
| cells without a hierarchy in their name | 4,298 | 158 | 0 | |
| total | 77,819 | 39,264 | 148 | 44,600 |

The cells without a hierarchy are logic that synthesis merged or named at the top, and they are not given to any
unit, so each unit's figure is a lower bound.

## Not run

The release ran once. It shared the machine with the steps above, and its wall time is that of this machine; it was
not tried on a slower one. The coverage step failed on its cause table and only its report was run again. The
coverage of split_pull_suspended and split_rebuild is not in the figure, as they joined the list afterwards.
