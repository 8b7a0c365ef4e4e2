# Run 31: testbench speed, CI time, coverage and full-length runs on the release RTL

Tree: the RTL of 9ab1445 (release 1.0), unchanged. The testbench and simulation models of e6f598e and 8fc256c, which
change how processes wait and how the testbench is compiled, not what it does. Every run below names its tree.

## Why the testbench had become slow

CI took 40.5 minutes on an idle machine (runs/30), r9 alone 2,202 s. The profile of runs/30 put most of the time in
Verilator's active region and its coroutine scheduling, not in the design. To find which process costs what, we
built copies of the tree of 55d35a0 with one model feature removed each, ran r9 for 400 s of wall time side by side,
and counted, with `perf probe` uprobes on the binary, how often the scheduler resumes timed processes
(`_timing_resume`) and evaluates the active region (`_eval_triggers_vec__act`) in the first 20 µs of r9:

| Build (first 20 µs of r9) | Time steps resumed | Active-region evaluations |
|---|---|---|
| tree of 55d35a0 | 786,773 | 1,426,054 |
| without the random window of the RGMII board model | 786,720 | 1,425,963 |
| without that window and the board's receive clock delay line | 605,980 | 1,125,094 |
| every trunk cable lane with the same delay | 540,705 | 976,652 |
| USB host model without its clock insertion delay | 777,293 | 1,407,096 |

The time steps come mostly from the trunk cable (each of 19 lanes per direction has its own delay, then its own DELAYF
tap) and from the sixteen RGMII receive clocks with their own frequency offsets. These are what the cases test, so
they stay.

A probe on the coroutine of one DELAYF model (board B, RGMII port 5, data bit 3, idle in those 20 µs) counted
786,770 resumptions, one at every time step of the whole simulation. The model drained its queue with
`wait (head != tail)`, and Verilator 5.046 resumes a process waiting on an expression at every time step to evaluate
it again. The design has 134 DELAYF cells (80 RGMII data inputs, 36 trunk lanes, 18 HyperRAM pads), so every time
step resumed 134 processes that had nothing to do; their bodies took 34% of a profile of the `-O3` build and the
scheduler's resume queues most of another 20%. The first-cycle events of `tb/fap_tb_top.sv` waited the same way on
`fifo_armed[...] && RST !== 1` (20 processes) and on `request_kind` (2).

## The change (e6f598e, with one part taken back in 8fc256c)

- `sim/ecp5/DELAYF.v`: the drain sleeps on an event that the input process raises, `if (head == tail) @(pushed)`.
  Same queue, same delays, same output.
- `scripts/run_tb.py`: every testbench build compiles the evaluation code with `-O3` (`OPT_FAST=-O3`), as the
  full-length builds already did; never `-march=native`. `make tb-build` and the CI build use 8 compile jobs, since
  `-O3` doubles the compile time.
- `tb/fap_tb_top.sv` (e6f598e only): the first-cycle events waited with `while (!cond) @(variables)` instead. With
  that, first_cycle and first_cycle_rx never started a forced request or a word release and ran on towards their
  time-out (the coverage run below). A small Verilator test of the same event controls, written from another scope
  with a dynamic index, wakes as expected, so the cause was not found. 8fc256c restores the waits on expressions;
  the 22 processes cost about 15% of the gain (the last row against the one before it).

r9 for 400 s of wall time on builds of the same tree, four side by side (load about 8 on 15 cores). The figure is
the time of the last line in the log, which can lag the simulation by up to a 25 µs pause of r9:

| Build | Simulated in 400 s |
|---|---|
| 55d35a0, `-Os` | 207 µs |
| 55d35a0, `-O3` | 352 µs |
| DELAYF event, `-Os` | 439 µs |
| DELAYF event, `-O3` (the testbench of 8fc256c) | 676 µs |
| DELAYF and first-cycle events, `-O3` (e6f598e) | 790 µs |

The first 20 µs of r9 took 19.1 s on the `-O3` build of 55d35a0 and 9.5 s with the DELAYF change.

## Same results

`python3 scripts/run_tb.py run --list short --jobs 4 --parallel 4` on e6f598e (build folder of its own; short and r9
use no first-cycle event):

```
PASS models (14 s)
PASS ref_model (1 s)
PASS short (209 s)
PASS r9 (470 s)
4 passed, 0 failed
real	13m26.459s
```

short took 907 s and r9 2,202 s on 68658af. The run logs of short and r9 hold the same lines as those of the release
list of runs/30 (the same frames, times, register reads and trace records); only lines of one time step come in
another order. `make four-state four-state-planted` on e6f598e, whose Icarus run uses the changed DELAYF model:
87 signals, 491,481 samples, none unknown, and the planted MDIO enable caught (5,731 of 5,731 samples unknown), as
in runs/30. `make unit-hram`, whose bench uses the DELAYF model, passes with its three bad cases rejected.

## CI

A clean clone with an empty HOME, `env -i HOME=/tmp/ci_homeN PATH=$PATH bash -c 'time bash .ci/run'`.

On 8fc256c, the testbench as it stands, with the two remaining full-length runs, two first-cycle runs and the
list below starting beside it (load 6 to 12 on 15 cores):

```
PASS models (16 s)
PASS short (245 s)
PASS r9 (542 s)
4 passed, 0 failed
mutant 1: caught by lint tb-short (rtl/client/fap_client_rx_desc_queue.sv:116 add_to_sub)
mutant 2: caught by lint tb-short (rtl/uplink/fap_queue_manager.sv:558 const_plus_one)
mutant 3: caught by pins-check (constraints/fap_top.lpf:30 lpf_site)
mutant 4: caught by unit-rgmii (rtl/rgmii/fap_rgmii_rx.sv:371 and_to_or)
real	14m31.134s
```

The run logs of its short and r9 hold the same lines as those of the release list of runs/30.

On e6f598e, with the two full-length builds compiling beside it (load about 6):

```
PASS models (17 s)
PASS short (214 s)
PASS r9 (476 s)
4 passed, 0 failed
real	13m23.222s
```

with the same four planted faults caught. CI took 40.5 minutes on 68658af and 12.9 minutes on 150d7ce.

## Line coverage

`make tb-coverage COVERAGE_PARALLEL=8 COVERAGE_WALL=14400` on c999062 (the testbench of e6f598e), eight cases side
by side next to the four full-length runs and the netlist smoke test. The coverage build ended at 05:25, and 39
runs passed by 06:29:

```
PASS models (21 s)
PASS short (264 s)
PASS accept (3147 s)
PASS r4 (3073 s)
...
FAIL first_cycle (2817 s)
FAIL first_cycle_rx (2814 s)
39 passed, 2 failed
coverage: first_cycle: no coverage.dat, the run is missing or did not finish
coverage: first_cycle_rx: no coverage.dat, the run is missing or did not finish
coverage: 2 of 40 runs unusable, no figure
```

first_cycle and first_cycle_rx had logged no forced request and no word release by 734 µs and 415 µs, while their
time-outs lay at 63 ms and 23 ms; they were stopped by hand (the two FAIL lines) and the event controls were taken
back (8fc256c). On a coverage build of 8fc256c both pass (580 s and 447 s), and on a plain build of it too (496 s and
391 s). Their coverage files were copied into the run folder of the first build, whose RTL is the same, and the
report was run over the whole list:

```
python3 scripts/coverage_report.py --runs build/coverage/runs --out build/coverage/report \
  --binary build/coverage/obj/fap_tb --list all
uncovered lines by cause: elaboration 20, no case 55, testbench limit 15, tool 4, unreachable 10
RTL line coverage: 4399 of 4503 lines, 97.7% (target 90%)
```

The cause list of 150d7ce first explained all but six blocks, once its rows were moved to where their lines now
stand. The six are new or moved code of the release RTL: the host bridge's output enable in RECEIVE and its state
default (unreachable), the HyperRAM calibration phase default (unreachable), a CALIBRATION write to a working
HyperRAM (no case) and the zero padding of a late read (testbench limit). Seven rows no longer matched an uncovered
block and were removed, among them the preamble errors, the abort word at a full receive FIFO, the commit of a short
frame with the next one waiting (r9) and an admitted frame cut by a link flush (r4). The frame that starts while its
RGMII port is down, listed as "not run" before, is still not reached with r4 and first_cycle_rx measured, and is
now listed as no case. doc/coverage.rst has the table by folder.

## Whole testbench list

`FAP_TB_BUILD=build/tbfast python3 scripts/run_tb.py run --list all --jobs 8 --parallel 10 --wall-limit 7200` on
8fc256c (plus uncommitted document edits), from 07:20, beside long_min64 and the end of long_max1522:

| Case | Wall s | | Case | Wall s | | Case | Wall s |
|---|---|---|---|---|---|---|---|
| models | 21 | | reset_core | 653 | | mdio | 818 |
| ref_model | 1 | | reset_domains | 1,224 | | gates | 351 |
| short | 233 | | slip | 551 | | rgmii_rx_delay | 361 |
| accept | 2,687 | | marker_fault | 554 | | hram_moved | 746 |
| r1 | 245 | | bursty | 433 | | hram_no_window | 335 |
| r2 | 228 | | bunching | 442 | | first_cycle | 423 |
| r3_512 | 469 | | ecc | 1,292 | | first_cycle_rx | 330 |
| r3_1522 | 441 | | rebuild | 413 | | usb_throttle | 367 |
| bound8 | 344 | | class_change | 845 | | ecc_tables | 390 |
| r4 | 2,686 | | class_change_1200 | 838 | | cov_registers | 559 |
| r5 | 571 | | table_update | 377 | | cov_trace_storm | 450 |
| r8 | 363 | | reserve_mix | 427 | | cov_pull_access | 344 |
| r9 | 555 | | late_answer | 183 | | | |
| downlink | 736 | | usb_timeout | 947 | | | |
| trace | 1,052 | | | | | | |

```
41 passed, 0 failed
```

Every entry passes, in about an hour with ten side by side, against 9,862 s for r4 alone in runs/30.

## Netlist smoke test and four-state run

`make netlist-smoke NETSIM_JOBS=4` on e6f598e, whose netlist build uses the changed DELAYF model:
`PASS short at pin level (1021 s)`, 38 minutes with the build. The planted netlist was not run again (runs/30: 122
errors). `make four-state four-state-planted` on e6f598e is under "Same results" above.

## Full-length runs

The four cases of `make tb-long`, each started by hand with
`FAP_TB_BUILD=build/long python3 scripts/run_long.py run <case> --wall-limit 16200` at 05:22, on the two builds of
`make tb-long-build` of e6f598e. The figure logs say `SCRIPTS e6f598e+dirty`: the tree then held an uncommitted
edit of `mk/coverage.mk`, committed as c999062. No long case uses the first-cycle events that 8fc256c changed back.
`python3 scripts/long_summary.py build/long/runs`:

```
run           commit   marker  sim ms  wall min  frames/ms per port  of line rate      trunk frames/ms and load   fronthaul delay min-max/bound  trace                                training and recovery ms
long_min64    e6f598e  128     20.50   173       1487.96..1488.10    0.99991..1.00000  a:11903/60.95%             a:72-75/721                    a:11.905M/s 95.24MB/s drop 0 88.1ms  -
long_max1522  e6f598e  128     10.41   131       81.06               0.99995..1.00000  a:648/79.69% b:649/79.68%  a:573-580/912                  -                                    -
long_trunk65  e6f598e  128     10.38   95        1470.45..1470.63    0.99991..1.00003  a:11764/90.35%             a:73-92/912                    -                                    -
long_train    e6f598e  1024    4.24    46        -                   -                 -                          a:72-232/626 b:73-233/626      -                                    a:0.794 b:0.717 phy_a6:0.066 phy_b2:0.086 pull_a:0.768 pull_b:0.742
long runs: all figures inside their limits
```

All four pass on the release RTL. long_min64 ran its 20 ms for the first time: with the wait for the HyperRAM
calibration (418049a), DROPPED stays 0 over 21 samples in 19 ms, 226,192 records against 226,186 frames at the
core, 11.905 M records/s and 88.08 ms of history at that rate. long_max1522 reaches its 10 ms, which the release
testbench could not in four hours (runs/30). Four runs side by side took 46 to 173 minutes, 8.5 to 13 minutes per
simulated millisecond, beside the coverage run, the netlist smoke test and the testbench list.

`make release` was not run as one target; its steps were run one by one as above and in runs/30.
