# Fronthaul aggregation port

Pre-silicon prototype of the fronthaul aggregation port of a 5G transport switch on one LFE5U-85F-7 (CABGA554).
Eight gigabit RGMII client ports are aggregated into one 10 Gb/s trunk of 18 LVDS lanes at 600 Mb/s each way to a
second board. The core is silicon RTL in SystemVerilog with a 256-bit datapath at 39.0625 MHz, one tenth of silicon
speed. Fronthaul frames are held for a fixed 52 cycles after they arrive, and a look-ahead scheduler places backhaul
frames only into trunk gaps they fit, so fronthaul delay does not depend on backhaul load. A backhaul frame that has
waited and fits no gap is sent split, in the free slots around fronthaul. The current release is 3.3, the RTL of
0aab4f0 (Release 3.3 below); what it does not meet is in the known issues.

## Test command

```
make test
```

It runs, side by side (`make -j8` with output sync):

- the Verilator and read_slang lint of the whole top in its prototype form and in its silicon form (`FAP_SILICON`,
  with clock gate cells and SRAM macro ports);
- the pin check against the Trellis database, the document check, the gate watch check (every flop on a gated clock
  named in a watch, and the release 1.0 watches rejected), the I/O timing check of the Trellis cell figures,
  the flow checks (the place-and-route summary on a good log and on each bad log, and a design routed alone whose
  hold violation the flow must report), the crossing report (also on a small packed design whose one level taken
  without a synchronizer must be its only miss), the coverage report, the full-length summary and the
  trunk dump comparison, the loss check of a wrapped trace ring and the release summary, each on its good input and
  on bad inputs that it must reject;
- the CI cases of the two-board testbench (short and r9, with the model self-test and the reference-model unit
  tests, and two planted copies of the model without the split wait that the unit tests must reject), and the
  four-state check on its logs;
- the benches of units alone: RGMII bridge against a stalling core clock, HyperRAM burst lengths and read calibration
  over all 200 read round trips, the two trunk LVDS bridges back to back with preempted midhaul and transmit core
  resets (and two planted copies that must fail), the queue manager alone with midhaul read out on announced slots,
  the premises of the midhaul delay bound, midhaul frames that must abut (backlogs of one queue and of several, a
  rate-matched drain, and midhaul ports beside backhaul backlogs), data word errors, due flags, split read-out and
  the enqueue cycle table's code (and nine planted copies that must fail), the queue manager's split bench with every cycle of its due flags (and four planted
  copies), the scheduler alone against a reference pick with the yield, hold, deferral and split rule (and four
  planted copies that must fail, one without the split rule) and in 21 directed cases of the forced idle slot after a
  short kind 3 frame, with and without its assertions, the trunk receive unit alone with midhaul frames cut by kind 1
  frames, a midhaul start refused while both page return banks drain and kind 3 admission at the shared limit with
  spare pages held (and a copy that must fail), destination table with a lookup in every cycle (and the same bench
  without the table's check codes, which must fail), client port drop strobe, trace record merge, the crossing FIFO
  cell alone under resets of one side swept around the far clock edge, with a synchronizer model that skews and
  resolves its inputs at random (and a copy that must fail, whose side in reset clears its pointer asynchronously),
  and the block RAM model of the netlist simulation;
- synthesis of the whole design with `synth_ecp5 -nowidelut`, packing with `nextpnr-ecp5 --pack-only` and a check
  that every USB FIFO pin sits in a pad register;
- the planted faults of `tests/mutants.csv`, each of which a check must catch.

CI runs it through `.ci/run`, which installs the Debian packages it needs; yosys with read_slang, nextpnr-ecp5,
Verilator and Icarus come with the machine image. A run from a clean clone with an empty HOME took 14.7 minutes
on this machine with nothing else running (commit a09b09b, runs/56), 79.7 minutes from fa36e75 at nice 12 beside a
whole `make release` (runs/56) and 45.2 minutes from 86edd49 beside four routed seeds, the full-length runs and the
list (runs/55); the longest steps are the r9 case after a testbench build of about five minutes, and the
planted faults, four of which run short and r9 again.

Other targets:

| target | what it does |
|---|---|
| `make release` | every check and run of the release below from a clean checkout, all side by side with the full-length runs first, and a summary that fails on any step that failed or left no status (3 hours 43 minutes, 10 of 11 steps, on release 3.3 from fa36e75, runs/56; 4 hours 9 minutes, 10 of 11 steps, on release 3.0, runs/49); it first checks its prerequisites with `scripts/prerequisites.sh` and stops with the list of what is missing, so on a machine with only the image's tools run `sudo apt-get install python3-docutils make` (the package step of `.ci/run`) first |
| `make tb-all` | every testbench case in `tests/cases/tb/` |
| `make tb-score` | every stored run of the list scored again with the scoreboard of the tree (`FAP_TB_BUILD` names the build whose runs are scored); a missing run fails |
| `make tb-fixed-path` | the fixed path of the midhaul delay derivation, from the event logs of mh_smoke and mh_bound_65 of a list run (`FAP_TB_BUILD` names its folder) |
| `make tb-accept` | the acceptance pair: identical fronthaul with backhaul idle and saturated |
| `make tb-trace-compare` | the saturated acceptance run, with midhaul on ports 4 and 5 and saturated backhaul of 64 to 1522 bytes on ports 6 and 7 of both boards, with trace capture on, off and with the HyperRAM held in reset; every trunk word and its cycle must be equal, each dump must hold midhaul words and each run split frames on both boards |
| `make tb-long` | the full-length cases at line rate, the trunk at 90.4%, the image's marker period, the three classes together and split backhaul at the load limit of requirement 3, on profile-guided testbench builds of their own, and the table of their figures against their limits (hours); a run stops when its simulated time stands still for 15 minutes or its projected finish passes 12 hours (runs/34) |
| `make tb-coverage` | every case on a build with Verilator line coverage, and the RTL line coverage with each uncovered block and its cause |
| `make pnr SEED=n` | place and route of the whole device on one seed with the block RAM floorplan of `flow/floorplan.py`, timing-driven placement and router1; the summary checks every clock of the specification by name and target, and hold |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, then on the released seed, the first whose summary passes (its number left in `build/pnr/release-seed` for `make io-timing`): bitstream, placement picture, crossing check and utilization by unit |
| `make bitstream SEED=n` | packs the routed configuration of a seed with `ecppack`; it never places again and fails when the seed has no routed configuration |
| `make utilization SEED=n` | logic cells, flops and block RAMs of each unit in the routed netlist of a seed, with the total held to the log's count |
| `make crossings SEED=n` | every capture pin fed from another clock in the routed design, grouped by crossing, each against the bound that its synchronizer needs; fails on a crossing with no synchronizer or over its bound, and on a payload that the netlist does not show held still by a crossing FIFO or a handshake |
| `make crossing-table` | writes `doc/crossing_table.rst` from the crossings of a seed |
| `make crossing-excerpt SEED=n` | writes `tests/cases/crossings/good.json`, the good case of the crossing check, from the latest record of every row of a seed |
| `make ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host` | each unit alone, out of context, a third faster than its clock |
| `make io-timing` | the I/O cell figures of the Trellis database, a probe route and every margin of the I/O timing budgets, on the routed log of the released seed of `make full` (or of SEED where there is none); it fails while a window of the design as built is open |
| `make gates-planted` | mh_bound_65x4 on a copy of the tree whose queue manager clocks its yield flag without the gate enable; passes only if the queue manager's gate watch fails the case (about 40 minutes with the testbench build at one job, runs/19) |
| `make netlist-smoke` | the short case on the synthesized netlist of both boards, at pin level (`make netlist-smoke-planted` shows it failing on a planted LUT fault) |
| `make four-state` | one board at rest under Icarus from the converted RTL: no output pin or pad enable unknown after its domain's release (`make four-state-planted` shows it failing on a flop without its reset) |
| `make hold-case-launch hold-case-capture` | the two hold cases routed alone; the capture case is a listed miss of nextpnr (see known issues) |
| `make lint-silicon`, `make unit-rgmii unit-hram unit-lvds unit-qm unit-scheduler unit-lookup unit-lookup-unchecked unit-trunk-mh unit-client-drop unit-trace-merge unit-fifo unit-fifo-planted tb-trace-loss-check` | single checks of `make test` |

Build products go to `build/`. A stage runs again only when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): the design and the derivation of its figures, and the verification plan.
- [Interface](doc/interface.rst): pins, core boundaries, registers, and the outcome wherever two requests meet.
- [Design review](doc/design_review.rst): findings R1 to R35, M1 to M5 and S1 to S4 with their fixes, covering tests and status.
- [Prototype map](doc/prototype_map.rst): every silicon memory, clock gate and divider and its prototype form.
- [Pin and bank plan](doc/pin_plan.rst): pins, banks and clock pins, checked against the Trellis database.
- [Hand-off](doc/handoff.rst): PLL settings, clock resources, the reset plan, the crossing table, the floorplan and
  the timing sign-off.
- [I/O timing budgets](doc/io_budget.rst): RGMII, trunk, HyperRAM and USB FIFO windows from the Trellis cell figures
  and marked assumed figures, with the margin at each edge.
- [Line coverage](doc/coverage.rst): how the RTL line coverage is measured, the figure and the cause of every
  uncovered block.
- [Run records](runs/): the runs that decided something; `runs/56-release-3.3-make-release.md` is the second run of
  `make release` on release 3.3, with the flow's released seed and the queue manager bench's phase beside backhaul,
  `runs/55-release-3.3.md` the first and `runs/54-head-fetch-port.md` that of its change, `runs/53-release-3.2.md` the run of `make release` on
  release 3.2 and `runs/52-midhaul-abut.md` that of its two repairs, `runs/51-release-3.1.md` is the record of release 3.1 and
  its layout, `runs/50-crossing-payload.md` that of the crossing check's payload rule, `runs/49-release-3.0.md` is the run of `make release` on release 3.0, `runs/47-split-backhaul.md` and `runs/48-route-split.md` are those of split backhaul, `runs/42-release-2.0.md` is the record of release 2.0 and `runs/43-make-release-2.0.md` its run of `make release` as one target, `runs/30-release.md` that of release 1.0 and `runs/32-make-release.md` the run of `make release` as one target on release 1.0.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the design: `pkg` formats and the ECC code, `common` crossing, memory and counter cells, `client`, `rgmii`, `uplink`, `trunk`, `trace`, `host`, `top` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `tb/` | the two-board testbench, its models, the scheduler reference model and the scoreboards |
| `tests/cases/` | stimulus, good inputs and bad inputs written for this project; `tests/unit/` the benches of units alone |
| `constraints/` | the LPF |
| `doc/` | the documents above |
| `runs/` | records of the runs that decided something, and the placement picture of the committed seed |
| `scripts/`, `flow/`, `mk/` | checks, generators and flow settings |

## Release 3.3

Release 3.3 is the RTL of commit 0aab4f0: release 3.2 with the queue manager's head fetch port. Words 0 and 1 of
every head are read through a copy of the buffer and of the read-out links (33 EBR), so a midhaul frame is read in
while the frame ahead streams out, a frame that moves up while it is read keeps its bank, and a midhaul queue reads
its descriptor ring in the commit cycle. Release 3.2 lost two slots before a frame stored while the frame ahead
streamed and up to two between frames of one queue (runs/54). The floorplan places the copy on the free block RAM
sites of rows Y82 and Y46. `make release` ran twice as one target on this RTL: from a clean clone of 0a4276e (runs/55)
and from a clean clone of fa36e75, where 10 of 11 steps passed and the coverage step failed on one uncovered block
that the cause table did not list yet (runs/56). The table below gives the figures of the second run, which are
those of the first wherever both ran.

| Item | State | Figure | Source |
|---|---|---|---|
| Midhaul frames abut (specification, Midhaul, Scheduler and Queue manager) | met in the queue manager bench and at the top level | queue manager bench +abut run: 0 slots lost against the rule of Prefetch order in five phases (36, 1,200, 473, 1,200 and 2,896 judged frames, the last with midhaul ports beside backhaul backlogs; release 3.2 lost 4,356, 1,728, 673, 413 and 1,382); bound runs 0 lost cycles (371 to 2,848 on release 3.2); mh_abut_1522: 9 judged frames, none late; mh_abut_65: 4,704 frames, longest midhaul delay 59 cycles against 1,532.1, MH_LATE 0 | runs/54, runs/55, runs/56 |
| Place and route of the whole device (`make full`) | met on seeds 1 to 4 | router1 10,384, 8,116, 9,122 and 8,991 s on seeds 1 to 4; the seeds ended 2 h 37 min to 3 h 13 min after their start, inside the four-hour stop; `make full` released seed 1, whose bitstream packs (1,889,927 bytes) | runs/56 |
| Routed timing, setup, every clock of the specification by name | met on all four seeds | core 44.02 to 45.46 MHz (39.06), rgmii_tx 140.57 to 168.32 (125), lowest RGMII receive clock 152.91 to 169.81 (125), trunk_tx 115.09 to 143.74 (85.73), trunk_rx 111.98 to 131.53 (85.73), hram 113.74 to 119.89 (100), hram_clk90 246.67 to 251.13 (100), usb 97.99 to 101.79 (60); the core's longest path now runs from the scheduler's commit decision into the ring read of the queue manager (known issues) | runs/55, runs/56 |
| Routed timing, hold | 0 violations on every seed, coverage of the check limited (known issues) | | runs/56 |
| Clock crossings | met, no miss | 122 crossings, 4,253 capture pins (18 from pads) on seed 1 in `make full` (and on seeds 1, 2 and 4 in runs/55), every payload pin held by a crossing FIFO or a handshake; table from seed 1, the check's good excerpt from seed 4 | runs/56, doc/crossing_table.rst |
| I/O timing budgets (`make io-timing`) | every window closes as built, on assumed part and board figures | 0 of 10 windows open on seed 1; the USB half-clock path leaves 1.16 ns | runs/56 |
| Units out of context, a third above their clock | met | queue manager 52.88 MHz, 11,114 LUT-equivalents and 70 DP16KD (52.57 to 55.06 MHz on seeds 1 to 4); uplink 62.09; other units unchanged | runs/54, runs/56 |
| Utilization | fits, above plan | 78,583 of 83,640 LUTs after packing (94%), 39,916 FF, 181 of 208 EBR; client ports 17,649, trunk receive 16,099, queue manager 13,045, RGMII bridges 8,304, uplink 6,862, 4,164 cells that carry no unit's name (seed 1) | runs/56 |
| Full-length runs (`make tb-long`) | met | 6 of 6 inside their limits; long_midhaul midhaul delay 50 to 785 cycles against 1,890; long_split 2,436 split frames, every backhaul frame delivered | runs/56 |
| Trace comparison | met | every trunk word equal with trace on, off and the HyperRAM in reset (15,649 and 22,124 word changes, 5,045 and 7,100 kind 3 words, 1 and 7 split frames on boards A and B) | runs/56 |
| Netlist smoke test, four-state run | met | short at pin level, 0 errors, planted LUT fault rejected (122 errors); 87 signals, 491,481 samples, none unknown after release, planted flop caught | runs/56 |
| Two-board testbench list | met: every entry passes | 79 of 79 entries of the release's list (77 cases, the models and the reference model) in the release's own step, and 79 of 79 on the coverage build; fixed path 17 and 18 cycles against 20 | runs/56 |
| Line coverage | met, the report passing only with a cause row added after the run | 98.0%, 5,045 of 5,147 lines over 81 runs (target 90%); the release's coverage step failed on lines 982 to 984 of the queue manager, a branch of the head fetch port that no case reaches and the cause table did not list; with that row the report passes on the same runs | runs/56, doc/coverage.rst |
| `make test` | met | passed in the release's test step on fa36e75 (20 minutes), 16 planted rows caught; `.ci/run` from a clean clone of fa36e75 with an empty HOME passed in 79.7 minutes at nice 12 beside the release | runs/56 |
| `make release` as one target | not met: 10 of 11 steps | every step passed but the coverage step, which failed on the cause table (above); the target was not run again from the fixed tree, about 3 hours 45 minutes here | runs/56 |
| Planted faults (`make mutants`) | 16 of 31 rows caught, 8 equivalent, 6 removed, 1 survived | rows 29 to 31 drawn on the fetch port's lines: 30 caught by unit-qm, 29 and 31 proved equivalent; row 2 removed with its line | runs/54, runs/55 |
| Design review findings | each has a case or run | R1 to R35, M1 to M5 and S1 to S4 | doc/design_review.rst |

## Release 3.2

Release 3.2 is the RTL of commit acb3c80: release 3.1 with two faults repaired. The queue manager's read-ahead now
takes its next midhaul pick in the cycle that reads word 1 (it idled a cycle there, so every 3-word midhaul frame in
a backlog left a slot idle and eight midhaul ports at line rate broke the midhaul bound). The scheduler no longer
commits in the cycle whose slot t + 2 is a pending forced idle slot (a frame committed after a two-word kind 3 frame
took the slot). The floorplan and constraints are those of release 3.1. `make release` ran as one target from a
clean clone of acb3c80 (runs/53); three of its eleven steps did not pass as run, as the table says.

| Item | State | Figure | Source |
|---|---|---|---|
| Midhaul frames abut (specification, Midhaul, Scheduler) | met for frames of several queues; two losses of frames stored too late remain (known issues) | mh_abut_65: eight midhaul ports of 65-byte frames at line rate for 400 µs, longest midhaul delay 60 cycles against Bound_MH(0, 8) = 1,532.1, MH_LATE 0, no drop (release 3.1: 2,525 frames over the bound, MH_LATE_p 314 to 318); mh_abut_1522: 17 judged frames, none late; queue manager bench +abut: no cycle lost while two queues or more wait (14,840 on release 3.1) | runs/52 |
| Forced idle slot after a two-word kind 3 frame | met in the scheduler bench | 21 directed cases with and without assertions pass; release 3.1 fails the three with every slot free, 46 errors each | runs/52 |
| Place and route of the whole device (`make full`) | met on seeds 1 to 4 | router1 7,307 to 8,122 s, the slowest seed ended about 9,350 s after its start against the flow's stop at 10,800 s, at a load of 15 to 45; the bitstream of seed 1 packs (1.79 MB) | runs/53 |
| Routed timing, setup, every clock of the specification by name | met on all four seeds | core 50.34 to 52.16 MHz (39.06), rgmii_tx 150.81 to 172.15 (125), lowest RGMII receive clock 155.33 to 163.75 (125), trunk_tx 121.54 to 129.13 (85.73), trunk_rx 121.37 to 139.00 (85.73), hram 112.70 to 125.33 (100), hram_clk90 246.67 to 251.13 (100), usb 98.31 to 107.00 (60) | runs/53 |
| Routed timing, hold | 0 violations on every seed, coverage of the check limited (known issues) | | runs/53 |
| Clock crossings | met, no miss | 122 crossings, 4,253 capture pins (18 from pads), seed 1, every payload pin held by a crossing FIFO or a handshake | runs/53, doc/crossing_table.rst |
| I/O timing budgets (`make io-timing`) | every window closes as built, on assumed part and board figures | 0 of 10 windows open on seed 1; the USB half-clock path leaves 1.16 ns | runs/53 |
| Units out of context, a third above their clock | met | uplink 62.09 MHz, 8,260 LUT-equivalents (72.43 and 8,302 in release 3.1); queue manager 54.05 MHz, 10,260 (55.67 and 10,272); other units unchanged | runs/53 |
| Utilization | fits, above plan | 77,753 of 83,640 LUTs after packing (93%), 39,312 FF, 148 of 208 EBR; client ports 17,449, trunk receive 15,799, queue manager 11,829, RGMII bridges 8,453, uplink 7,269, 4,335 cells that carry no unit's name | runs/53 |
| Full-length runs (`make tb-long`) | met | 6 of 6 inside their limits; long_midhaul midhaul delay 50 to 785 against 1,890; long_split 2,437 split frames, no drop | runs/53 |
| Trace comparison | met | every trunk word equal with trace on, off and the HyperRAM in reset | runs/53 |
| Netlist smoke test, four-state run | met | short at pin level, 0 errors, planted LUT fault rejected; 87 signals, 491,481 samples, none unknown after release, planted flop caught | runs/53 |
| Two-board testbench list | met: every entry passes | 77 of 77 entries of acb3c80's list (75 cases, the models and the reference model), 15 of them scored from the release's stored runs and 60 in a second invocation; fixed path 18 cycles against 20; mh_abut_65 and mh_abut_1522 on the same RTL (runs/52) | runs/53 |
| Line coverage | not run on this release | the coverage step was stopped during the release (runs/53); the last figure is release 3.0's, 98.1% | runs/49 |
| `make test` | met on the fixed bench | failed in the release at the planted prefetch copy, which the repaired read-ahead makes too mild for the lost-cycle check; with the pick check, CI from a clean clone of f1f0373 (the same RTL) with an empty HOME passed in 21.8 minutes, 16 planted rows caught | runs/53 |
| Planted faults (`make mutants`) | 16 of 28 rows caught, 6 equivalent, 5 removed, 1 survived | row 23 removed with its line, which became pf_follow | runs/52 |
| Design review findings | each has a case or run | R1 to R34, M1 to M5 and S1 to S4 | doc/design_review.rst |

## Release 3.1

Release 3.1 is the RTL of commit 13443e1: release 3.0 with three faults repaired. CAP_q now caps queue q (it capped
queue q XOR 4). A midhaul or split word no longer leaves 1,024 or more cycles after the last idle word, and the
forced idle word takes the first free slot from there (it came two cycles late while a frame streamed). The side of
a crossing FIFO that is reset now holds its Gray pointer until the far side has acknowledged its clear request, and
the pointers have no reset of their own (a one-sided reset could show the far side a cleared pointer before it had
blocked, and pop a stale word). The floorplan and constraints are those of release 3.0. The layout figures come from
`make full` on a clean clone of 13443e1 (runs/51); `make release` was not run as one target on this RTL.

| Item | State | Figure | Source |
|---|---|---|---|
| Queue caps (CAP_q) | met in simulation | qm_cap: CAP_2 = 2 and CAP_4 = 0 hold their ports' frames in the ingress buffers (40 and 480 words held, 20 BUFFER_FULL drops on port 4, no other drop) and the frames leave in order once the caps are set back to 0x300; release 3.0 fails it with 25 errors | runs/51 |
| Forced idle slot | met in simulation | mh_idle_stream: five forced idle slots inside streaming 1522-byte frames, FORCED_IDLE 5 equal to the model, no midhaul word 1,024 cycles after an idle word; release 3.0 fails it with midhaul words at 1,024 and idle slots at 1,026 to 1,029; the scheduler bench with its new check passes (172 errors on release 3.0) | runs/51 |
| Crossing FIFO reset | met in the cell bench | `make unit-fifo`: six runs of one-sided resets at 91 offsets around a far clock edge with skewed, randomly resolving synchronizer inputs, 0 misses; the release 3.0 cell fails 5 of the 6; the planted copy with the asynchronous clear fails | runs/51 |
| Place and route of the whole device (`make full`) | met on seeds 1 to 4 | router1 and no allow-fail option; the bitstream of seed 1 packs (1.79 MB); router1 6,280 to 7,783 s, each seed ended about 7,200 to 8,900 s after its start against the flow's stop at 10,800 s, at a load of 10 to 33 | runs/51 |
| Routed timing, setup, every clock of the specification by name | met on all four seeds | core 46.55 to 48.80 MHz (39.06), rgmii_tx 164.23 to 174.86 (125), lowest RGMII receive clock 157.26 to 175.41 (125), trunk_tx 120.63 to 133.62 (85.73), trunk_rx 120.89 to 136.48 (85.73), hram 111.05 to 129.68 (100), hram_clk90 246.67 to 251.13 (100), usb 100.67 to 103.63 (60) | runs/51 |
| Routed timing, hold | 0 violations on every seed, coverage of the check limited (known issues) | | runs/51 |
| Clock crossings | met, no miss | 121 crossings, 4,253 capture pins (18 from pads), seed 1, with the payload rule: every payload pin held by a crossing FIFO or a handshake, worst payloads 6.85 ns against 25.60 (trunk receive FIFO) and 9.17 against 11.67 (register stage to the link side) | runs/51, doc/crossing_table.rst |
| I/O timing budgets (`make io-timing`) | every window closes as built, on assumed part and board figures | 0 of 10 windows open on seed 1; the USB half-clock path leaves 1.16 ns (2.13 on release 2.0's host bridge run) | runs/51 |
| Units out of context, a third above their clock | met | uplink 72.43 MHz, 8,302 LUT-equivalents (66.64 and 8,267 in release 3.0, estimate 5,500); queue manager 55.67 MHz, 10,272 (56.91 and 10,263, estimate 2,500); LVDS receive 164.58 (link) and 170.65 (core), transmit 157.51 and 209.78; RGMII bridge 197.67 receive and 181.09 transmit (166); host bridge usb 91.56 (80); trunk receive and client port units unchanged | runs/51 |
| Utilization | fits, above plan | 77,859 of 83,640 LUTs after packing (93%) against 77,819 in release 3.0 and 44,600 planned, 39,312 FF, 148 of 208 EBR; by unit in the routed netlist: client ports 17,915, trunk receive 16,704, queue manager 10,872, RGMII bridges 8,326, uplink 8,222, and 4,152 cells that carry no unit's name | runs/51 |
| Design review findings | each has a case or run | R1 to R32, M1 to M5 and S1 to S4, statuses in the review table | doc/design_review.rst |
| Two-board testbench | the reset cases and both new cases pass on 13443e1; the list passes on 8799b3e | on 13443e1: qm_cap, mh_idle_stream, reset_core, reset_domains, first_cycle, first_cycle_rx, short, r9, r4, slip, marker_fault, usb_timeout and mh_forced_idle, 13 of 13; the list of release 3.0 (75 entries) on 8799b3e, whose crossing FIFO pointers still had a reset while both sides were in reset: 75 of 75 | runs/51 |
| Four-state run (`make four-state`) | met at rest | 87 output pins and pad enables, 491,481 samples, none unknown after their domains' release, on 13443e1 | runs/51 |
| Planted faults (`make mutants`) | 17 of 28 rows caught, 6 equivalent, 4 removed, 1 survived | row 26 of the repaired scheduler caught; 28 proved equivalent; 25 removed with its line; 27 survives (known issues) | runs/51 |
| CI | met | 17.4 minutes from a clean clone of e58c6dd with an empty HOME beside two routing seeds, 17 planted rows caught; 33.7 minutes from 823c124 at nice 10 beside the routing and testbench runs (load 18 to 33) | e58c6dd, runs/51 |
| Not run on release 3.1 | | `make release` as one target, the full-length runs, the trace comparison, line coverage, the netlist smoke test; none of the full-length runs writes a cap or forces an idle slot | runs/51 |

## Release 3.0

Release 3.0 is the RTL of commit 63ef8ba: release 2.0 with split backhaul (specification, Split backhaul). A
backhaul head that has waited BACKHAUL_SPLIT_WAIT cycles (128 at reset) since its enqueue and fits no gap is sent
split, its words in the free slots around fronthaul as kind 3, so no scheduler rule waits out the head age limit for
a frame longer than every gap. The change touches the queue manager (enqueue cycle table, due flags and split
read-out), the scheduler's pick, the uplink's SPLITS_p counters and class 3 trace records, and the trunk receive
unit's kind 3 admission, which now counts the spare pages that an open kind 1 frame holds. The floorplan is that of
b122fb6. The figures come from `make release`, run as one target from a clean clone of be66270, whose RTL,
constraints and flow are those of 63ef8ba (runs/49), and from the records of the change (runs/47 and runs/48).
Later commits change documents, scripts and testbench cases only; runs/49 names them and what was run on them.

| Item | State | Figure | Source |
|---|---|---|---|
| Requirement 1: fronthaul egress independent of midhaul and backhaul | met in simulation | accept: every fronthaul egress cycle on both boards equal with backhaul idle and with 4,000 (board A) and 1,200 (board B) backhaul frames, and equal to the reference model; mh_accept: equal with midhaul and backhaul idle and with 180 and 240 midhaul frames and 2,000 and 600 backhaul frames, one of them split on board A; split_accept: equal with split and whole backhaul frames at the model's slots, 464 and 344 trace records matched with 4 and 1 of class 3 | runs/49, runs/47 |
| Requirement 2: delay inside the aggregation bound | met in simulation | worst 910 cycles against 911.55 for eight fronthaul ports of 1522-byte frames (bound8), 906 in bunching; 570 against 721.31 and 254 against 626.19 in the acceptance pair; 617 against 721.31 in long_midhaul, 227 in long_split | runs/49 |
| Requirement 3 under staggered fronthaul | met in simulation for every pattern of the load table | r3_512 and r3_1522: 10 of 10 and 8 of 8 frames of 1000 bytes split, no drop (release 2.0 dropped 9 and 8); split_512, three 1522-byte backhaul ports under four 512-byte fronthaul ports at 97% of the limit, 120 split, no drop on either board; split_1522 (66%), 48 split, no drop; split_mh (79%, with midhaul), 86 split, no drop, MH_FRAMES equal to the midhaul frames and MH_LATE 0 on every backhaul port; split_s1 (S1's pattern at 92%, 1.02 ms), 1,200 of 1,200 split, no drop; long_split, 10.66 ms at 99.8% of the limit with frames of 64 to 1522 bytes (a third of 1522), 2,437 of 3,645 split, no drop on either board; bursty eCPRI: 1,306 backhaul frames, none dropped; m3_yield: no drop | runs/49, runs/47 |
| Requirement 3 above the limit | drops counted per port | split_over at 129% of the limit: no drop on either board; split_any_mix (far board at the any-mix reserve of 27 pages): 55 of 180 refused in DROP_NO_ROOM at board B, as the downlink condition predicts (known issues) | runs/47 |
| Requirement 4: trace never changes a decision | met in simulation | `make tb-trace-compare` with midhaul and split frames: every trunk word and its cycle equal with capture on, off and the HyperRAM in reset (15,701 and 22,148 word changes, 5,045 and 7,126 kind 3 words, 1 and 8 split frames on boards A and B in each run; 609 and 1,053 records lost in the third run) | runs/49 |
| Midhaul bound with split frames ahead | met | split_mh_bound: worst 763 cycles against W_MH 1,740.5 and the target 1,890; long_midhaul 50 to 785; unit-qm-next with split commits: backhaul commits at most 99 cycles after a midhaul enqueue (premise 128), at most 5 lost cycles (premise 8) | runs/47, runs/49 |
| BACKHAUL_SPLIT_WAIT 0 | release 2.0's decisions | split_wait0: 9 of 10 unplaceable, as release 2.0; accept_wait0: no split frame, every decision whole-frame gap-fit | runs/47 |
| Two-board testbench, the list | met: every entry passes | 73 of 73 in `make release` on be66270, the 16 split cases among them, seven side by side in about four hours beside the other steps; the 71 cases among them scored again from their stored runs with the final scoreboard (`run_tb.py score`), 71 pass; split_pull_suspended (a cable pull with a split frame suspended by fronthaul at both receivers) and split_rebuild (split frames through a queue manager rebuild), added after, pass on the final testbench; the whole list of 75 entries passes on the final testbench of 67f6a2b, on one build, scored with `make tb-score` (73 of 73 cases and the two model entries) | runs/49 |
| Full-length runs (`make tb-long`) | met: 6 of 6 | the five of release 2.0 with its figures (long_min64 every port within 0.01% of line rate, trace 11.905 M records/s with DROPPED 0, 88.1 ms of history; long_max1522 trunk 79.69% and 79.68%; long_trunk65 trunk 90.35%, delay 73 to 92 against 911.55; long_train training 0.794 and 0.717 ms, relink 0.768 and 0.742 ms; long_midhaul midhaul 50 to 785 against 1,890, no drop) and long_split (10.66 ms, four staggered 512-byte fronthaul ports and three backhaul ports of 64 to 1522 bytes on board A at 99.8% of the limit, 2,437 split, no drop, trunk 67.39%; board B's four backhaul ports at 64-byte line rate, so its uplink and board A's downlink run at 64 bytes) in 23 to 99 minutes | runs/49 |
| Line coverage (`make tb-coverage`) | met, after a fix of the cause table | 98.1% of the RTL lines (4,989 of 5,088) over the 75 runs of the list on one coverage build in `make release`, every uncovered block with its cause (50 lines no case, 20 elaboration, 15 testbench limit, 10 unreachable, 4 tool); the step failed there because the queue manager's rows of the cause table still held release 2.0's line numbers, and its report passed on the same runs with the table of 1e99c11 | runs/49 |
| Netlist smoke test (`make netlist-smoke`) | met at pin level | short on the synthesized netlist of both boards: 0 errors in 801 s; the planted LUT fault fails with 122 errors | runs/49 |
| Four-state run (`make four-state`) | met at rest | 87 output pins and pad enables of one board, 491,481 samples, none unknown after their domains' release; a flop without its reset is caught | runs/49 |
| Place and route of the whole device (`make full`) | met on seeds 1 to 4 | router1 and no allow-fail option; the bitstream of seed 1 packs (1.79 MB); each seed ended 8,949 to 9,121 s after its start against the flow's stop at 10,800 s (router1 7,754 to 7,918 s), 28 to 31 minutes left at a load of 20 to 30 | runs/49, runs/48 |
| Routed timing, setup, every clock of the specification by name | met on all four seeds | core 48.94 to 50.74 MHz (39.06), rgmii_tx 170.56 to 191.75 (125), lowest RGMII receive clock 162.42 to 187.27 (125), trunk_tx 123.11 to 143.53 (85.73), trunk_rx 115.46 to 131.35 (85.73), hram 112.88 to 129.20 (100), hram_clk90 246.67 to 251.13 (100), usb 102.94 to 107.93 (60) | runs/49, runs/48 |
| Routed timing, hold | 0 violations on every seed, coverage of the check limited (known issues) | | runs/49 |
| Clock crossings | met, no miss | 121 crossings, 4,253 capture pins (18 from pads), seed 1; with the payload rule, every one of the 3,420 payload pins held by a crossing FIFO or a handshake on the packed netlist, the routed seeds not checked again (known issues) | runs/49, runs/50, doc/crossing_table.rst |
| I/O timing budgets (`make io-timing`) | every window closes as built, on assumed part and board figures | 0 of 10 windows open, with the figures of release 2.0 | runs/49 |
| Units out of context, a third above their clock | met | uplink 66.64 MHz, 8,267 LUT-equivalents (7,799 in release 2.0, estimate 5,500); queue manager 56.91 MHz, 10,263 (9,621, estimate 2,500); trunk receive 58.94 MHz, 16,104 (15,616, estimate 5,000); client port receive 65.29 (52); the other units as in release 2.0 | runs/49, runs/47 |
| Utilization | fits, above plan | 77,819 of 83,640 LUTs after packing (93%) against 76,207 in release 2.0 and 44,600 planned, 39,264 FF, 148 of 208 EBR; by unit in the routed netlist: client ports 17,468, trunk receive 15,798, queue manager 10,812, RGMII bridges 8,655, uplink 8,339, and 4,298 cells that carry no unit's name | runs/49 |
| Benches of units alone (`make test`) | met | the scheduler with the split rule, the queue manager with due flags, split read-out and the enqueue cycle table's code, its split bench, trunk receive kind 3 admission with held spares, and the benches of release 2.0 | runs/47, runs/49 |
| Design review findings | each has a case or run | R1 to R30, M1 to M5 and S1 to S4, statuses in the review table | doc/design_review.rst |
| Planted faults (`make mutants`) | 16 of 25 rows caught, 5 equivalent, 3 removed, 1 survived | rows 15, 19, 20, 22, 23 and 24 of the split RTL caught with the 10 of earlier releases; 16 to 18 proved equivalent (`scripts/mutant_equiv.py`); 6 and 7 removed because the change rewrote their lines and 21 because it does not build; 25 survives its check (known issues) | runs/47, runs/49 |
| CI | met | 16.8 minutes from a clean clone of ac7369d with an empty HOME on the machine with nothing else running, 16 planted faults caught; 16.7 minutes from 67f6a2b beside the list and coverage runs of `make release` at a load of 15 to 24; 15.7 minutes from 010578e | ac7369d, runs/49, runs/47 |
| `make release` as one target | not met: 10 of 11 steps pass | from a clean clone of be66270 in 4 hours 9 minutes on this machine loaded to 20 to 37: every step but tb-coverage passes with the figures above, the routed seeds, bitstream, placement picture and crossing table byte for byte those of run 48; tb-coverage failed on its cause table and passed its report on the same runs after the fix; the whole target was not run again (known issues) | runs/49 |

## Release 2.0

Release 2.0 is the RTL of commit 530cdeb: release 1.0 with the midhaul class of the specification (Midhaul) in every
unit that it touches (client port class, read mux, queue manager, scheduler and trunk output, both LVDS bridges,
trunk receive suspend and resume, downlink guard, registers, counters and trace records), the second sweep of the
HyperRAM read calibration, and the trace ring size as a parameter for testbench builds. The figures come from the
release record `runs/42-release-2.0.md`, which names the tree of each run; the commits after 530cdeb up to ccad06f
change only the testbench, scripts, checks and documents, and later ones add split backhaul (release 3.0 above). The changes that the benches and cases of the midhaul RTL called for
are in runs/37 (read-in order, hold, deferral, CK enable placement), runs/39 (planted faults), runs/40 (trace ring
wrap) and runs/41 (model and cases).

| Item | State | Figure | Source |
|---|---|---|---|
| Midhaul delay bound | derived; met in every run | design worst case 1,740.5 against the target 1,890.3 cycles for four fronthaul and two midhaul clients, at or below the target for every F + M ≤ 8 (`scripts/midhaul_bound.py`); the premises it rests on are checked in `make unit-qm-next` (backhaul commits at most 97 cycles after a stored midhaul frame's enqueue against 128, at most 5 lost cycles per frame against 8) and its fixed path of 20 cycles is 18 in the cases; worst measured 785 cycles in long_midhaul (3,200 midhaul frames over 10.9 ms, 1,163 cut by fronthaul, no drop, MH_LATE 0) and 854 in the list (mh_late; 823 in mh_bound_1522, 730 in mh_bound_512, 671 in mh_bound_65, 64 with four midhaul ports of 65-byte frames against 1,956.1) | specification, Midhaul; runs/37, runs/42 |
| Requirement 1: fronthaul egress independent of midhaul and backhaul | met in simulation | acceptance pair: every fronthaul egress cycle on both boards equal with backhaul idle and with 4,000 (board A) and 1,200 (board B) backhaul frames, and equal to the reference model; with midhaul (mh_accept): fronthaul egress equal with midhaul and backhaul idle and with 180 and 240 midhaul and 2,000 and 600 backhaul frames, and equal to the model, every midhaul and backhaul frame at the model's slots, 2,380 and 920 trace records matched with 180 and 240 midhaul decisions, no check failure or retrain on either board | runs/42 |
| Requirement 2: delay inside the aggregation bound | met in simulation | worst 910 cycles against 911.55 for eight fronthaul ports of 1522-byte frames (bound8), 906 in bunching; 570 against 721.31 and 254 against 626.19 in the acceptance pair; 617 against 721.31 in long_midhaul | runs/42 |
| Requirement 3: no backhaul drop under half the free capacity | met for the bursty eCPRI pattern and the M3 pattern with midhaul, not met for long frames under staggered fronthaul (as release 1.0) | bursty: 1,306 backhaul frames, none dropped; m3_yield: no backhaul drop, with 73 yields on board A (runs/41); 1000-byte backhaul frames: 9 of 10 dropped as unplaceable under four ports of 512-byte fronthaul (r3_512) and 8 of 8 under seven ports of 1522-byte fronthaul (r3_1522), as in release 1.0 | runs/42, runs/41 |
| Requirement 4: trace never changes a decision, with midhaul | met in simulation | `make tb-trace-compare` with two midhaul ports on each board: every trunk word and its cycle equal with capture on, off and with the HyperRAM in reset (16,184 and 15,245 word changes, 5,110 and 7,091 midhaul word cycles; 2,403 and 955 records lost in the third run) | runs/42 |
| Two-board testbench, the list of 58 entries | met: every entry passes | 59 of 59 with trace_wrap_loss in `make release` on cdec7e0, and 58 of 58 on 0475d4f (runs/43); 58 of 58 on one line coverage build of d640854, in about 2 hours 15 minutes eight side by side; cov_registers failed there on its register sweep, which still expected the midhaul registers to be refused, and passed after the sweep was fixed (b18b204, no RTL change), on a rebuild of that coverage build from the same sources; every midhaul case inside its W_MH and target | runs/42 |
| Full-length runs (`make tb-long`) | met: 5 of 5 | the four of release 1.0 with their figures (long_min64 every port within 0.01% of line rate and trace 11.905 M records/s, DROPPED 0, 88.08 ms of history; long_max1522 trunk 79.69% and 79.68%; long_trunk65 trunk 90.35%, delay 73 to 92 against 911.55; long_train training 0.794 and 0.717 ms, relink 0.768 and 0.742 ms) in 28 to 101 minutes, long_min64 whole for the first time on the profile-guided build; long_midhaul 10.9 ms with four fronthaul, two midhaul and two saturated backhaul ports: midhaul delay 50 to 785 cycles against 1,890 (W_MH 1,740.5), no drop on any port, fronthaul 73 to 617 against 721.31, 36 yields, in 55 minutes | runs/42 |
| Trace ring wrap | met | trace_wrap: a ring of 512 records wraps three times on board A and is read back across its end in order, WRITE_POINTER 65 with the wrapped bit, CAPTURED 1,600 and DROPPED 0; trace_wrap_loss: two CALIBRATION writes lose 741 records on board A while the ring wraps twice, and its loss records of 369 and 372, on either side of the ring's end, each equal the frame and drop records missing since the one before (`make tb-trace-loss-check` rejects five edited copies); the 88 ms history stays derived from the rate of long_min64 | runs/40, runs/45 |
| Line coverage (`make tb-coverage`) | met | 98.1% of the RTL lines (4,905 of 5,002) over the 59 runs of the list on one coverage build of cdec7e0 in `make release`, every uncovered block with its cause (48 lines no case, 20 elaboration, 15 testbench limit, 10 unreachable, 4 tool); 97.9% over the 58 runs before trace_wrap_loss (d640854 and 0475d4f) | runs/43, runs/42 |
| Netlist smoke test (`make netlist-smoke`) | met at pin level | short on the synthesized netlist of both boards: 0 errors in 835 s; the planted LUT fault fails with 122 errors, after the planted target was changed to find its flop by name (the midhaul netlist had renamed the net it named) | runs/42 |
| Four-state run (`make four-state`) | met at rest | 87 output pins and pad enables of one board, 491,481 samples, none unknown after their domains' release; a flop without its reset is caught | runs/42 |
| Place and route of the whole device (`make full`) | met | seeds 1 to 4 route with router1 in 6,258 to 6,339 s and no allow-fail option; the bitstream of seed 1 packs (1.77 MB) | runs/42 |
| Routed timing, setup, every clock of the specification by name | met on all four seeds | core 47.92 to 50.50 MHz (39.06), rgmii_tx 160.85 to 167.90 (125), lowest RGMII receive clock 162.26 to 174.16 (125), trunk_tx 127.37 to 140.86 (85.73), trunk_rx 112.25 to 133.73 (85.73), hram 112.71 to 126.18 (100), hram_clk90 251.13 (100), usb 98.37 to 103.23 (60) | runs/42 |
| Routed timing, hold | 0 violations on every seed, coverage of the check limited (known issues) | | runs/42 |
| Clock crossings | met, no miss | 121 crossings (4,253 capture pins, 18 from pads) on every seed; worst: Gray pointer skew 1.08 ns against 8.00, handshake level 2.11 against 8.00, register payload 8.93 against 11.67, phase-aligned 1.06 against 7.50 | runs/42, doc/crossing_table.rst |
| I/O timing budgets (`make io-timing`) | every window closes as built, on assumed part and board figures | 0 of 10 windows open; every one of the 200 HyperRAM read round trips calibrates, the 19 without a window in the first sweep at 21 taps or more in the second; RGMII receive 0.09 ns setup and 0.08 ns hold; USB worst 0.83 ns; HyperRAM write hold 0.37 ns with CK delayed | runs/42 |
| Units out of context, a third above their clock | met | uplink 57.84, queue manager 55.38, client port receive 65.29, trunk receive 59.81 (52); RGMII receive 174.76 and transmit 213.49 (166); LVDS receive 171.23, transmit 145.62 (114); HyperRAM controller 169.20, trace 149.21 (133) | runs/42 |
| Utilization | fits, above plan | 76,207 of 83,640 LUTs after packing (91%) against 70,403 in release 1.0 and 44,600 planned, 38,824 FF, 147 of 208 EBR; in LUT-equivalents of the units alone the queue manager grew by 2,455 to 9,621 (estimate 2,500), the uplink by 1,389 to 7,799 (5,500) and the trunk receive unit by 649 to 15,616 (5,000) | runs/42 |
| Benches of units alone (`make test`) | met | queue manager with the bound's premises, data word errors and five planted copies, scheduler with yield, hold and deferral and three planted copies, trunk receive with midhaul, LVDS bridges, HyperRAM calibration over all 200 round trips, and the benches of release 1.0 | runs/42, runs/37 |
| Clock gates | met in the cases run | the queue manager's watch names its 25 midhaul flops and `make gate-watch-check` fails on a missing one; gates passes, and a yield flag clocked without the gate enable is caught (`make gates-planted`) | runs/19, runs/39 |
| Design review findings | each has a case or run | R1 to R30 and M1 to M5, statuses in the review table | doc/design_review.rst |
| Planted faults (`make mutants`) | 12 of 14 rows caught, 2 equivalent | rows 1 to 4 of release 1.0 and 5 to 10, 12 and 14 of the midhaul RTL caught; 11 and 13 equivalent; 5 and 9, which survived their benches in runs/39, are caught since the queue manager bench injects data word errors (runs/46) and the trunk receive bench makes two midhaul drops within a few cycles (runs/44) | runs/39, runs/44, runs/46 |
| CI | met | 15.7 minutes from a clean clone of 010578e with split backhaul (runs/47); 18.4 minutes (1,101 s) from a clean clone of 344c3d3 with an empty HOME, beside the list and coverage runs of `make release`; 15.1 minutes from b18b204 and 15.2 from 61ed28d; 12 of 12 planted faults caught that are not listed as equivalent | 344c3d3, runs/43, runs/42 |
| `make release` as one target | met | from a clean clone of cdec7e0 with an empty build folder: 11 of 11 steps pass in 2 hours 51 minutes, every figure as in runs/42 (the routed seeds byte for byte), the list 59 of 59 and coverage 98.1%; a first run from 0475d4f failed its tb-all step because the fixed path check started beside the list under the release's jobserver, which cdec7e0 fixed (runs/43) | runs/43 |

## Release 1.0

Release 1.0 is the RTL of commit 9ab1445, and the table below is that RTL's. Commits from d5241ef on add the midhaul
class and a second sweep of the HyperRAM read calibration to the RTL (release 2.0 above).
The release figures come from the release records `runs/30-release.md` and `runs/31-testbench-speed.md`, which name the
tree of each run; the routed runs used e186dc8, whose RTL differs from 9ab1445 in one comment. `make release` then
ran as one target from a clean clone of 1cd5b7d, whose RTL is that of 9ab1445, and every step passed with the same
figures (`runs/32-make-release.md`, about 3.5 hours, bounded by long_min64).

| Item | State | Figure | Source |
|---|---|---|---|
| Requirement 1: fronthaul egress independent of backhaul | met in simulation | acceptance pair: every fronthaul egress cycle on both boards equal with backhaul idle and with 4,000 (board A) and 1,200 (board B) backhaul frames, and equal to the reference model; 4,200 and 1,280 trace records read back and matched | runs/30 |
| Requirement 2: delay inside the aggregation bound | met in simulation | worst 910 cycles against 911.55 for eight fronthaul ports of 1522-byte frames (bound8), 906 in bunching; 570 against 721.31 and 254 against 626.19 in the acceptance pair | runs/30 |
| Requirement 3: no backhaul drop under half the free capacity | met for the bursty eCPRI pattern, not met for long frames under staggered fronthaul | bursty: 1,306 backhaul frames, none dropped; 1000-byte backhaul frames: 9 of 10 dropped as unplaceable under four ports of 512-byte fronthaul (r3_512) and 8 of 8 under seven ports of 1522-byte fronthaul (r3_1522), no drop on any other port | runs/30 |
| Requirement 4: trace never changes a decision | met in simulation | `make tb-trace-compare`: every trunk word and its cycle on both boards equal with capture on, off and with the HyperRAM held in reset (16,919 and 15,637 word changes; 4,199 and 1,279 records lost in the third run); the trace read back matches the trunk in accept and trace | runs/30, runs/32 |
| Two-board testbench, all 41 entries | met: every entry passes | 41 of 41 on the release RTL with the testbench of 8fc256c, in about an hour ten side by side (runs/31); 41 of 41 on the release testbench, three of them after testbench fixes that change no RTL (runs/30) | 8fc256c, runs/31, runs/30, runs/32 |
| Full-length runs at the stated rates (`make tb-long`) | met: 4 of 4 on the release RTL | long_min64 20 ms of 64-byte frames on every port: every port within 0.01% of line rate, trace 11.905 M records/s with DROPPED 0, 88.08 ms of history at that rate; long_max1522 10 ms of 1522-byte frames both ways: every port within 0.005%, trunk 79.69% and 79.68%; long_trunk65: trunk load 90.35%, delay 73 to 92 cycles against 911.55; long_train at the 1,024-block marker period: training 0.794 and 0.717 ms, relink 0.768 and 0.742 ms after a cable pull, a port's next frame 0.066 and 0.086 ms after its PHY clock returns, all against 10 ms | e6f598e, runs/31, runs/32 |
| Line coverage (`make tb-coverage`) | met | 97.7% of the RTL lines (4,399 of 4,503) over all 40 runs of the list on one coverage build of 1cd5b7d in `make release`, every uncovered block with its cause (55 lines no case, 20 elaboration, 15 testbench limit, 10 unreachable, 4 tool); the same figure over two builds in runs/31 | 1cd5b7d, runs/32, runs/31 |
| Netlist smoke test (`make netlist-smoke`) | met at pin level | short on the synthesized netlist of both boards: 0 errors (837 s in make release on 1cd5b7d, 1,021 s on e6f598e, 1,120 s on the release testbench); the planted LUT fault fails with 122 errors | runs/31, runs/30, runs/32 |
| Four-state run (`make four-state`) | met at rest | 87 output pins and pad enables of one board, 491,481 samples after their domains' release, none unknown; a flop without its reset is caught (again on e6f598e with the changed DELAYF model) | runs/27, runs/30, runs/31, runs/32 |
| Place and route of the whole device (`make full`) | met | seeds 1 to 4 route with router1 and no allow-fail option; the bitstream of seed 1 packs (1.70 MB) | runs/30, runs/32 |
| Routed timing, setup, every clock of the specification by name | met on all four seeds | core 49.90 to 51.78 MHz (39.06), rgmii_tx 157.23 to 162.15 (125), lowest RGMII receive clock 158.03 to 173.22 (125), trunk_tx 137.32 to 146.61 (85.73), trunk_rx 102.80 to 122.59 (85.73), hram 109.23 to 135.03 (100), hram_clk90 196.08 or more (100), usb 95.26 to 103.94 (60) | runs/30, runs/32 |
| Routed timing, hold | 0 violations on every seed, coverage of the check limited | nextpnr's check covers register paths inside a clock without clock skew (known issues); a hold violation in a design routed alone fails the flow | runs/30, `make flow-checks`, runs/32 |
| Clock crossings | met, no miss | 121 crossings (4,250 capture pins, 18 from pads), each with its synchronizer and bound; worst on any seed: Gray pointer skew 0.98 ns against 8.00, handshake level 1.88 against 8.00, register payload 9.03 against 11.67, phase-aligned 1.28 against 7.50 | runs/30, doc/crossing_table.rst, runs/32 |
| I/O timing budgets (`make io-timing`) | every window closes as built, on assumed part and board figures | 0 of 8 windows open; RGMII receive 0.09 ns setup and 0.08 ns hold; HyperRAM read calibrated, with no window for 9.5% of round trips; USB worst 0.83 ns | runs/30, runs/22, runs/23, runs/25, runs/32 |
| Units out of context, a third above their clock | met | uplink 65.04, queue manager 58.85, client port receive 63.79, trunk receive 59.82 and 60.49 (52); RGMII receive 174.76 and transmit 213.49 (166); LVDS receive 170.74, transmit 137.76 (114); HyperRAM controller 170.56, trace 150.53 (133) | runs/30, runs/26, runs/32 |
| Utilization | fits, above plan | 70,403 of 83,640 LUTs after packing (84%) against 44,600 planned, 37,702 FF, 147 of 208 EBR (71%), 103 IOLOGIC, 48 SIOLOGIC, 16 of 56 DCCA | runs/30, runs/32 |
| Benches of units alone (`make test`) | met | RGMII bridge against a stalling core clock; HyperRAM bursts of 83, 86 and 112 clocks and the read calibration against the model; destination table with a lookup in every cycle (a lone entry after 7 cycles, any within 348) and with stored faults, and without its check codes, which must fail; client port drop strobe; trace record merge | `make test`, e5b83d3, runs/30 |
| Clock gates | built, 19 gates | a watch on every gated unit in every case; a planted missing enable is caught; the gates case passes | runs/19, runs/30 |
| Design review findings | each has a case or run | R1 to R26, statuses in the review table | doc/design_review.rst |
| Pin and bank plan | met | 171 ports, 0 violations; 11 bad constraint files rejected | `make pins-check` |
| Planted faults (`make mutants`) | met | 4 of 4 caught: two datapath faults by lint and the CI cases, one pin fault by the pin check, one RGMII receive fault by the bench of the bridge alone | `make test`, e5b83d3, runs/30 |
| CI | met | 14.7 minutes (880 s) from a clean clone of 1cd5b7d with an empty HOME beside two full-length runs, 4 of 4 planted faults caught (runs/32); 14.5 minutes on 8fc256c; r9 542 s and short 245 s, against 2,202 s and 907 s before the DELAYF model stopped waiting on an expression | 1cd5b7d, runs/32, 8fc256c, runs/31 |

## Known issues

Open against release 3.3:

- `make release` has not passed as one target on release 3.3. Its second run, from a clean clone of fa36e75,
  passed 10 of 11 steps; the coverage step failed because lines 982 to 984 of the queue manager, a branch of the
  head fetch port that no case of the list reaches (the queue manager bench does), had no row in
  doc/coverage_causes.csv. The row is there now and the report passes on the same 81 runs, but the whole target was
  not run again from the fixed tree, which takes about 3 hours 45 minutes here (runs/56). Its first run (runs/55)
  failed on two lint warnings, since waived, and on a flow fault that placed a routed seed again, since removed.
- The two waived signals are `port_busy`, now read only by the queue manager bench's trace and the planted fetchport
  copy, and the order field of the last pick of the read-ahead tree. Removing them changes the netlist's source
  attributes and so the routing, which is why the RTL still carries them.
- Routing takes longer with the head fetch copy: router1 8,116 to 10,384 s in runs/56 (9,566 to
  about 11,700 s at a higher load in runs/55) against 7,307 to 8,122 s on release 3.2. The seeds of runs/56 ended
  47 to 83 minutes inside the flow's four-hour stop; in runs/55, under the three-hour stop of that time, they ended
  up to 35 minutes past it, which was held by hand.
- The core clock keeps 13% to 16% above its target on the four seeds (44.02 to 45.46 MHz against 39.06; 50.34 to
  52.16 on release 3.2). Its longest path now runs from the scheduler's commit decision through the queue manager's
  ring read in the commit cycle, which a midhaul queue makes so that frames of one queue abut (22.72 ns on seed 2,
  22.40 ns on seed 1). Reading the ring from a per-queue address chosen before the commit would take the decision
  off that path.

Closed since release 3.2:

- A midhaul frame stored while the frame ahead streamed lost two slots, and frames of one queue with no other queue
  waiting lost up to two slots each, because heads were read in only in the read-out port's two free cycles and the
  frame after the next left the descriptor ring only after a commit (review R35, `make unit-qm-next`, mh_abut_1522,
  runs/54).
- Line coverage, the full-length runs, the trace comparison and the netlist smoke test, which releases 3.1 and 3.2
  lacked in part, ran on release 3.3 (runs/56), and its `make release` run supersedes those of releases 3.0 to 3.2.

Closed since release 3.0:

- CAP_q capped queue q XOR 4, so lowering one port's cap left it uncapped and dropped another port's frames with
  reason CAP (review R31, qm_cap, runs/51).
- While a midhaul or split frame streamed, its words left 1,024 and 1,025 cycles after the last idle word and the
  forced idle word at 1,026 (review R32, mh_idle_stream, runs/51).
- A reset of one side of a crossing FIFO cleared its pointer asynchronously, so the far side could see the cleared
  pointer before the clear request and pop a stale word (review R13, `make unit-fifo`, runs/51).
- The crossing check passed any capture from another clock whose delay was under its bound; a payload now needs
  netlist evidence of a crossing FIFO or a handshake that holds it still (runs/50, runs/51).

Closed since release 2.0:

- Requirement 3 under staggered fronthaul, which release 2.0 missed for long backhaul frames (9 of 10 frames of
  1000 bytes dropped in r3_512, 8 of 8 in r3_1522, runs/42), is met in simulation with split backhaul (runs/47,
  runs/49).
- A midhaul or split frame admitted at the far board's shared limit could be cut for want of a page, because the
  kind 3 admission did not count the spare pages that an open kind 1 frame holds (S3); the admission counts them
  now (runs/47).
- A slot could be forced idle right after a backhaul frame's own idle word, a fault latent in release 2.0; no slot
  is forced now while the next slot is idle anyway (runs/47).
- Board B's uplink and board A's downlink had never run at 64-byte line rate; long_split runs them (runs/49).

Requirements:

- Requirement 3 is met only in simulation, for the patterns of the specification's load table, S1's pattern and the
  10.66 ms run long_split (runs/47, runs/49), and not on hardware. The other requirements are likewise met in
  simulation only.
- The far board meets the downlink condition of requirement 3 (a shared pool of 10 + 6 pages per busy backhaul
  destination) only with a fronthaul reserve sized for its pattern. At the any-mix reserve of 27 pages for four
  fronthaul destinations the pool is 20 pages against the 28 that three busy backhaul destinations need, and
  split_any_mix refuses 55 of 180 backhaul frames at board B (runs/47).

Split backhaul:

- Board B never splits in long_split, because its 64-byte frames fit every gap, so split frames run one way in the
  full-length runs (runs/49).
- r9, rebuild and mh_class set BACKHAUL_SPLIT_WAIT to 4,000 or 0, because their premise is a frame that waits in the
  queue manager; with the reset wait their frames leave split. split_rebuild runs split frames through a queue
  manager rebuild at the reset wait on board A only, with one queued frame, and its register writes have about
  0.5 µs of margin on the cycle they must hit. A commit in the rebuild's first cycle and a split frame whose
  read-out fails are not run (runs/49).
- The scoreboard asks the far board's DROP_ERROR for a frame cut by a sending core reset only when the frame's start
  word left the transmit FIFO, which it infers from RX_KIND3_FRAMES; in split_reset_open the cut frame never left the
  FIFO, so that branch of the interface description's row is the one run.
- split_pull_suspended lands its cable pull at a fixed time, chosen from a run of split_pull, with a split frame
  suspended by fronthaul at both receivers. Its scoreboard check fails the case if the state at the flush is not
  the suspended one, so a change of latency makes it fail rather than pass on the open state. Its DROP_KIND3_ORPHAN
  of 1 is seen on board A only, and the abort counts are expected from the open frames without a check of their
  admission (runs/49).
- The two queue manager benches (`make unit-qm` and `make unit-qm-split`) were written apart from each other and
  overlap in their split read-out and due flag checks.
- split_accept needs at least one split frame on each board, and board B sends exactly one; the trace comparison
  has one split frame on board A.
- Planted fault 27 survives the scheduler bench. It moves the threshold of slot t + 4 from 1,020 to 1,019 cycles, a
  term that is read only while the forced idle decision already needs 1,020, so the term is redundant in the RTL;
  `scripts/mutant_equiv.py` leaves 2 cells unproven, so the row is listed as survived, not as equivalent (runs/51).
- The abut check of the model judges a midhaul frame only if it was stored at least 4 + k + 6 cycles before the
  first cycle that allows its commit (specification, Verification), and not while any backhaul frame is in the queue
  manager. The 6 include two cycles for a read under way for another frame, which the drains of mh_abut_65 and
  mh_abut_1522 never have: their frames are stored 8 cycles ahead, so the check judges no frame of mh_abut_65 and
  only the 9 short frames of mh_abut_1522, and both cases pass on their delays and MH_LATE as well. A fault that
  delays the head path by a fixed time would show at the first long frame of that drain, which is not judged; the
  queue manager bench's +abut run, which judges every frame against the same rule, is the check that catches it
  (runs/54).
- The +abut run's allowance of two cycles for each pair of backhaul fetch reads ahead of a midhaul frame's read is
  never used on release 3.3 (0 slots excused by it on seeds 1 to 24), since the rule's lead counts backhaul queues
  with stored frames in k and the queue manager starts no backhaul head read while a midhaul head is to be read; a
  copy whose backhaul fetch reads took three cycles could pass. The planted copy backhaulread is caught only by the
  phase beside backhaul, by 9 slots in 3,600 frames, and that phase does not catch the copy readahead, which the
  two-word phase does (runs/56).
- The scheduler bench reaches the forced idle slot after a short kind 3 frame only in its directed cases, with the
  commit 1,020 to 1,022 cycles after the idle word; its random runs give the same figures on release 3.1 and on the
  repaired scheduler, and they check backhaul words only against an idle word within 1,076 slots. The
  specification gives no commit cycle for a fitting backhaul frame whose slots would reach a pending forced slot,
  so the directed cases let the scheduler hold a commit back while a forced slot is pending, from t + 1 until
  slot t + 2 is past it (runs/52). Before a whole backhaul frame the cases accept the slot either forced or taken
  by that frame, so they do not check that a slot is forced only where a kind 3 word would take it.
- mh_idle_stream forces its idle slots inside open frames only with fronthaul ports running during the midhaul drain;
  a drain of midhaul frames alone is not run there. The case's timing is set by its fixed frame lengths, so other seeds give the same slots, and its five crossings of the limit
  rest on the 17-cycle shift between them against the 48-cycle commit period (runs/51).
- qm_cap sets its caps before any traffic, so a cap written while frames arrive is not run, and the mark that its
  order check compares with is logged before the cap write lands, about 0.6 µs earlier (runs/51).
- The kind 3 admission with held spare pages rests on a page-count argument in the specification, checked by six bench
  cases at the limit, not by a proof. Its refusal can come up to 6 pages early when an open kind 1 frame has reused
  spares.

Timing and the flow:

- The crossing check's payload rule ran on the packed netlist of release 3.0 and on routed seed 1 of release 3.1,
  where every payload pin is held by a crossing FIFO or a handshake (runs/50, runs/51). Its evidence is structural and does not show
  that the data stays still for the whole round trip, and Gray and level rows are still sorted by the net name of
  the first synchronizer flop.
- Router2 does not converge on this design: since the register bus was staged its overuse bottoms out at a few
  hundred to about 1,300 wires and grows again, on every seed, weight growth and floorplan tried (runs/09, runs/11).
  The flow therefore routes with router1, which took 67 to 88 minutes a seed on release 1.0, 71 to 106 minutes
  on release 2.0 (runs/30, runs/42, runs/43), 129 to 132 minutes on release 3.0 in `make release`, whose seeds
  ended 8,949 to 9,121 s after their start on this machine loaded to 20 to 30 (runs/49), and 105 to 130 minutes on
  release 3.1 at a load of 10 to 33, whose slowest seed ended about 8,900 s after its start, some 30 minutes before
  the stop (runs/51), and 9,566 to about 11,700 s on release 3.3 (runs/55) and 8,116 to 10,384 s in its second run at a load of
  about 30 falling to 5, whose slowest seed ended 47 minutes before the stop (runs/56). The flow stops a seed after
  four hours since release 3.3; three hours left 28 to 31 minutes on release 3.0 here and were passed on release 3.3.
- nextpnr-ecp5 0.11 checks hold only on register-to-register paths inside one clock, and between two clocks that one
  net drives through logic, with the hold times of its timing database. It adds no clock network skew inside a
  clock, and it applies the delay between two such clocks with the sign reversed: a design whose capture clock is
  delayed through 16 LUTs (`tests/cases/hold/capture_late.v`, a violation of about 3 ns) passes, while its mirror with
  the launch clock delayed, which is safe, is flagged (`make hold-case-capture` fails and stays as a listed miss).
  This design has no such pair of clocks, and the slice hold time of the database is negative, so the 0 reported
  violations say little. I/O paths are not checked at all; the I/O timing budgets cover them.
- Release 3.3 is 78,583 LUTs after packing (94% of the device, runs/55), release 3.1 77,859 (93%, runs/51), release 3.0 77,819 (runs/49), release 2.0 76,207 (91%, runs/42) and
  release 1.0 70,403 (84%), against the 44,600 planned. Above plan, in LUT-equivalents of the units alone: the
  trunk receive unit (16,104 against 5,000; its eight client transmitters, the FCS over 256 bits, the ECC corrector
  and encoder, the CAM rebuild and check, the midhaul context and the kind 3 admission), the queue manager (10,263
  against 2,500, of which the check codes and rebuild take about 1,400, midhaul 2,455 and split backhaul 642), the
  uplink (8,267 against 5,500) and the RGMII bridges (1,033 each against 600). In the routed netlist 4,298 logic
  cells carry no unit's name, so the units' figures there are lower bounds. The core clock keeps 13% to 16% above
  its target on the four seeds of release 3.3 (19% to 25% on release 3.1, 25% to 30% on release 3.0), with 6% of the
  LUTs left, so little room is left for further function on this
  device.
- The queue manager alone has the least margin of any unit: 52.57 to 55.06 MHz on four seeds of release 3.3 against
  its out-of-context target of 52 MHz, a third above the core clock (release 3.2 gave 51.58 to 55.64 on the same
  seeds, so one of its seeds missed the target), with the read-ahead pick, a tree of three order compares, as its
  longest path; the uplink has 62.09 and the trunk receive unit 58.94 (runs/47, runs/53, runs/54).

I/O:

- Every window of the I/O timing budgets closes as built (`make io-timing`, runs/42, runs/49), but:
  - RGMII receive closes with the PHYs strapped to no receive clock delay and 13 taps of DELAYF, with 0.09 ns of
    setup and 0.08 ns of hold at the two ends of the assumed primary clock insertion of 1.5 to 3.0 ns. The DELAYF
    base delay is taken as zero and its tap step from the Trellis database, and the DELAYF control lines from
    RX_DELAY are not timed. A board whose insertion falls outside 1.42 to 3.07 ns must be trimmed through RX_DELAY
    (runs/22).
  - HyperRAM reads are calibrated after each reset of their domain. The 128 DELAYF taps cover only 3.2 of the 5 ns
    byte, which left no window of 16 taps for 19 of 200 read round trips in release 1.0 (runs/23). The calibration
    now sweeps a second time with CK delayed 24 taps by the DELAYF of its pads, and every round trip calibrates in
    `make unit-hram` and in `make io-timing` on the routed design, where the shortest window is 16 taps in the first
    sweep and 21 in the second (runs/42). A calibration that needs the second sweep takes 95 instead of 49 µs and
    leaves 0.37 ns of write hold.
  - The USB FIFO inputs are taken in pad registers on the falling edge. nextpnr-ecp5 0.11 times a pad register with
    an inverted clock as a rising-edge register, so the half clock behind them is checked only in the host bridge
    routed alone, with the pad registers moved into slices (1.58 ns left on the worse of two seeds, runs/25).
  - The primary clock insertion and every PHY, cable, HyperRAM, USB chip and board figure are assumed (I/O timing
    budgets). The bit order of ODDR71B and IDDR71B and the DELAYF direction are taken from a published board
    measurement, not from vendor documentation; the models and the RTL follow the same assumption.

Function:

- Midhaul (specification, Midhaul):
  - The bound keeps 8 slots per frame for the frame read in next, and with the head fetch port the specification
    names two losses left, one slot after a two-word frame of the same queue and two cycles of a backhaul commit's
    own fetch reads. The queue manager bench's bound runs lose no cycle on release 3.3 (371 to 2,848 on release 3.2),
    so the planted copy that lets backhaul heads ahead of a waiting midhaul frame is caught by the pick check, not by
    a lost-cycle count (runs/46, runs/54). The premises of the bound are checked in the queue manager bench alone and
    in the model's replay of every decision at the top level, not by a formal proof (runs/37).
  - The read mux keeps release 1.0's lost read cycle between transfers while no port is set to midhaul, so that
    backhaul decisions stay those of release 1.0, and orders midhaul heads by the low 20 bits of their arrival,
    exact for heads within 13.4 ms of each other.
  - A kind 3 start word now counts the spare pages held by the kind 1 context against the shared limit, so an
    admitted midhaul or split frame is no longer cut for want of a page (runs/47). A midhaul start is refused when
    neither page return bank is free. Only the bench of the unit alone makes the two midhaul drops within a few
    cycles that this needs, timed to the cycle, and it does not check when a start is admitted again (runs/44).
  - The queue manager bench has no fronthaul path, so its data word error run does not show that a fronthaul frame
    is untouched by a midhaul error. At the top level only mh_receive injects such an error, into one midhaul frame, and
    its scoreboard checks every fronthaul frame of the run (runs/46).
  - mh_forced_idle forces one idle word on board A, from a full trunk of about 2,000 cycles against the 1,024
    needed, and shows board B's rate matching dropping idle words in the same run, not that word in particular
    (runs/41).
  - Seven of the midhaul cases passed only after their stimulus, the testbench or the model was fixed (runs/36), and
    the good figures of long_midhaul in `tests/cases/long_good/` are those of its 1.5 ms trial with the model errors
    of the old scheduler rules taken out (runs/38).

Verification:

- The testbench spends its time in Verilator's timing scheduler (about 80% in a profile of long_min64), not in the
  design: every trunk lane has its own cable delay and DELAYF tap and each of the sixteen RGMII receive clocks its
  own frequency offset, about 24,400 time steps per simulated microsecond. Delay models that launch one process per
  edge and a profile-guided build for the full-length runs halved their wall time (long_trunk65 51 instead of 98
  minutes, long_train 20 instead of 41, same figures; runs/34). On release 2.0, at a load of 9 to 21, long_train
  took 28 minutes, long_trunk65 52 and long_max1522 72 (runs/42). The 22 first-cycle event processes of the testbench still wait on expressions and cost about 6%
  directly; with event controls in their place first_cycle and first_cycle_rx never started their events, for a
  reason in Verilator that was not found (runs/31).

- The first-cycle cases force their events on board A only, and the core side of the trunk receive and RGMII
  receive FIFOs is not forced (runs/24). On the release RTL first_cycle and usb_throttle first failed on the
  testbench's own drain schedule, first_cycle also on the scoreboard's attribution of a frame cut by a reset of
  another domain, and cov_registers on a register sweep older than the last registers; the testbench was fixed
  (cd81905, 9cedb29) and the three cases pass on it, with the RTL unchanged (runs/30).
- The testbench runs the trunk with a marker every 128 blocks; the image uses 1,024, which only long_train runs
  (runs/29). The training's catch-up slips after a marker seen in a slip's shadow are not reached by any case, and a
  marker that straddles the word boundary of an ACQUIRE slip still costs a failed attempt of about 8 periods.
- A start word in every cycle of a trunk receiver is tested only in the bench of the destination table alone,
  because the far uplink never sends a frame shorter than two words.
- The netlist smoke test runs short at pin level only: the scheduler reference model, the core probe, the watches
  and the first-cycle events need the design hierarchy, and the netlist runs without delays (runs/27). The four-state
  run covers one board at rest after a reset pulse, with no traffic and no HyperRAM transfer (runs/27, runs/30).
- Board B's uplink and board A's downlink run at 64-byte line rate only in long_split (runs/49), where board A's
  uplink carries split backhaul at the load limit rather than 64-byte line rate; every other line-rate case except
  long_max1522 sends one way (runs/29).
- The trace ring wraps in simulation only in testbench builds with a ring of 512 records (trace_wrap and
  trace_wrap_loss, runs/40 and runs/45). Losses across the wrap are checked for the hold-off of a CALIBRATION write
  and for client port drops, not for a full record FIFO or for drops in the queue manager, whose cycle the log does
  not give. The held-record check takes the cycle of the host's register write, about 24 cycles before it lands, so
  it would not catch the uplink losing its held frame. The image's 88 ms of history is computed from the record rate
  of long_min64 (runs/31).
- 53 uncovered lines are reachable logic that no case drives, each listed with its cause in
  doc/coverage_causes.csv, among them the head fetch port's retargeting of a waiting word 0 read, which only the
  queue manager bench reaches (runs/56).
- The crossing FIFO bench (`make unit-fifo`) models a metastable sample that resolves within one cycle, an ideal
  second flop and no reset skew or clock jitter. A reset of the read side alone never failed it on the release 3.0
  cell, so that direction of the fault is argued from the cell, not shown. Its checks for a drain, a handshake
  time-out and a run without pops were never seen to fail (runs/51).
- The coverage step of `make release` has now failed twice on the cause table alone (release 3.0 on line numbers
  that had moved, release 3.3 on a new branch): the table is keyed by line numbers of the measured RTL and is checked
  only against a coverage run, which CI does not make.
