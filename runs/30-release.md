# Run 30: release 1.0

The release RTL is commit 9ab1445, the merge of the I/O capture, table code, HyperRAM calibration and first-cycle
work. Every later commit changes only the testbench, scripts, checks and documents. The routed runs used the merge
e186dc8, made ahead of 9ab1445 for an early route, whose RTL differs from it in one comment of
`rtl/host/fap_host_bridge.sv`; the netlist is the same. The routed runs, the crossings, the I/O timing and the
four-state run shared the machine with testbench runs of other work, at a load of 20 to 35 on 15 cores, so their wall
times are two to three times those of an idle machine. The testbench list, the units alone, the trace comparison,
the netlist smoke test and the full-length runs were run afterwards on the same RTL, side by side at a load of 8 to
17; their build folders were empty at the start.

## Place and route

`make full` on seeds 1 to 4 side by side. Placement took about 50 minutes and router1 67 to 88 minutes a seed, so
the flow's 90-minute stop was lifted by hand for this run (the Makefile now stops a seed after three hours).

```
Info: Router1 time 5294.46s      (seed 1)
Info: Router1 time 5032.60s      (seed 2)
Info: Router1 time 4045.64s      (seed 3)
Info: Router1 time 4412.40s      (seed 4)
pnr summary: routed, 0 clock problems, 0 hold violations      (each seed)
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 39.06 | 51.78 | 50.77 | 51.69 | 49.90 |
| rgmii_tx_clk | 125 | 161.13 | 157.23 | 162.15 | 162.05 |
| rgmii_rxc[0] to [7], lowest | 125 | 164.15 | 158.03 | 173.22 | 168.49 |
| trunk_tx_clk | 85.73 | 141.16 | 146.61 | 137.32 | 143.51 |
| trunk_rx_clk | 85.73 | 118.75 | 110.42 | 122.59 | 102.80 |
| hram_clk | 100 | 135.03 | 128.58 | 115.14 | 109.23 |
| hram_clk90 | 100 | 260.01 | 196.08 | 211.33 | 222.42 |
| usb_clk | 60 | 97.52 | 95.26 | 95.28 | 103.94 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Every clock of the specification is present with its target on every seed, and the committed seed (1) and the
three others meet all of them. The bitstream of seed 1 packs (`ecppack --compress`, 1.70 MB).

| Resource | Used | Of | Before (4574800) |
|---|---|---|---|
| LUT (TRELLIS_COMB) | 70,403 | 83,640 (84%) | 66,728 (79%) |
| Flip-flop | 37,702 | 83,640 (45%) | 35,231 |
| DP16KD | 147 | 208 (70%) | 152 |
| IOLOGIC, SIOLOGIC | 103, 48 | 224, 141 | 103, 34 |
| DCCA | 16 | 56 | 16 |

The LUTs grew by 3,700, most of it in the trunk receive unit, which rebuilds CAM words from the entry record, and
the HyperRAM calibration. The CAM mirror gave up six EBR and the calendar queue took one more. The 14 more SIOLOGIC are the USB pad registers. The core
clock rose against 4574800 (47.54 to 50.24 MHz) although the device is fuller.

## Units alone against the estimates

`make -k -j2 ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host` on the RTL of 9ab1445,
seed 1 of each target, `--placer static`, a third above each clock. LUT-equivalents count LUT4 + 2 CCU2C
+ 2 DPR16X4, as in run 08. The estimate is the requirements' per-unit figure.

| Unit | LUT-equivalents | FF | EBR | Fmax, MHz (target) | Estimate, LUTs |
|---|---|---|---|---|---|
| Uplink: read mux, calendar, hold line, scheduler, trunk output | 6,410 | 2,847 | 10 | 65.04 (52) | 5,500 |
| Queue manager | 7,166 | 3,005 | 36 | 58.85 (52) | 2,500 |
| Client port receive, each of 8 | 2,294 | 897 | 9 | 63.79 (52) | 2,200 with the transmitter |
| Trunk receive, downlink, client transmitters | 14,967 | 10,585 | 23 | 59.82 (52); 60.49 on seed 2 (run 26) | 5,000 |
| RGMII bridge, each of 8 | 1,033 | 719 | 0 | receive 174.76, transmit 213.49 (166), core 109.46 (52) | 600 |
| LVDS receive | 2,591 | 3,506 | 0 | link 170.74 (114), core 164.93 (52) | 2,100 |
| LVDS transmit | 1,181 | 855 | 0 | link 137.76 (114), core 177.21 (52) | 2,100 |
| Trace and HyperRAM controller | 2,013 LUT4 and DPR16X4 | 1,971 | 6 | trace core 77.75 (52), hram 150.53 (133); controller 170.56 (133) | 3,000 |
| Register decoder, host bridge, MDIO master, clock monitor, clocks | 2,771 LUT4 and DPR16X4 | 1,290 | 0 | decoder 91.59, host bridge 166.64 and usb 111.26 (80), MDIO 188.29, clock monitor 128.44 (52) | 2,000 |

Every unit meets a third above its clock. The trunk receive unit routed alone on seed 1 for the first time (59.82
MHz; run 26 had only seed 2). The RGMII pin cells of one port routed alone give 303.21 and 348.92 MHz on the
receive clock (125). Against the plan the trunk receive unit is three times its estimate, the queue manager almost
three times, and the RGMII bridges, with their DELAYF and pad registers, 1.7 times; the LVDS bridges and the trace
are below theirs.

## Clock crossings

`make crossings` on each seed: 4,250 capture pins fed from another clock, 18 of them from input pads, in 121 rows,
no miss on any seed. The table of seed 1 is `doc/crossing_table.rst`. The worst of each kind against its bound:

| Kind | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound | Where |
|---|---|---|---|---|---|---|
| gray, skew | 0.73 | 0.82 | 0.98 | 0.95 | 8.00 | RGMII FIFO pointers |
| level, delay | 1.84 | 1.58 | 1.88 | 1.85 | 8.00 | RGMII FIFO clear handshake |
| payload, delay | 8.24 | 8.76 | 8.96 | 9.03 | 11.67 | register crossing of the trunk receive unit |
| phase, delay | 1.09 | 1.28 | 1.05 | 1.05 | 7.50 | HyperRAM CK enable |

Register accesses to the trunk receive unit have the least room: the access held in the core-side register stage
reaches the link-side registers through 8 to 9 ns of fabric, against one 85.71 MHz period.

## I/O timing

`make io-timing` with the routed log of seed 1, the probe route and the host bridge routed alone (commit 1e22f5f's
tree, RTL of 9ab1445):

```
HyperRAM read calibration: taps 0 to 127 cover 3.20 of the 5.0 ns byte; a window of 84 taps gives no run of 16 at 19 of 200 round-trip positions (9.5%), where the HyperRAM is unusable
io timing: 0 of 8 windows of the design as built do not close
```

## Testbench

`python3 scripts/run_tb.py run --list all --jobs 6 --parallel 6 --wall-limit 14400` on the tree of 1e22f5f (RTL of
9ab1445), from an empty build folder, on a machine shared with the full-length runs, the netlist smoke test and the
trace comparison (load 11 to 17 on 15 cores). To finish sooner the last twelve entries of the list ran side by side
on a second build (9a0ade1, whose testbench differs only in the pin-level guard), three at a time, and their
duplicates in the first runner were stopped. The runs after the fixes below used a third build, of cd81905
(first_cycle, usb_throttle) and 9cedb29 (cov_registers). The wall limit was raised from one hour to four
because the acceptance pair and r4 take two to three hours at this load.

| Case | Result | Wall s | | Case | Result | Wall s |
|---|---|---|---|---|---|---|
| models | pass | 9 | | ecc | pass | 4,900 |
| ref_model | pass | 1 | | rebuild | pass | 1,314 |
| short | pass | 916 | | class_change | pass | 2,976 |
| accept (idle, saturated) | pass, 0 differences | 4,036 + 6,359 | | class_change_1200 | pass | 3,027 |
| r1 | pass | 847 | | table_update | pass | 1,357 |
| r2 | pass | 913 | | reserve_mix | pass | 1,596 |
| r3_512 | pass | 1,747 | | late_answer | pass | 718 |
| r3_1522 | pass | 1,695 | | usb_timeout | pass | 3,590 |
| bound8 | pass | 1,226 | | mdio | pass | 3,025 |
| r4 | pass | 9,862 | | gates | pass | 1,327 |
| r5 | pass | 2,065 | | rgmii_rx_delay | pass | 1,590 |
| r8 | pass | 1,321 | | hram_moved | pass | 3,016 |
| r9 | pass | 2,026 | | hram_no_window | pass | 1,220 |
| downlink | pass | 2,506 | | first_cycle | fail, 3 errors (below); pass after the fix | 1,882; 1,614 |
| trace | pass | 3,924 | | first_cycle_rx | pass | 1,257 |
| reset_core | pass | 2,503 | | usb_throttle | fail, 1 error (below); pass after the fix | 1,627; 1,435 |
| reset_domains | pass | 4,323 | | ecc_tables | pass | 1,551 |
| slip | pass | 2,024 | | cov_registers | fail, 12 errors (below); pass after the fix | 2,240; 2,336 |
| marker_fault | pass | 1,940 | | cov_trace_storm | pass | 1,729 |
| bursty | pass | 1,503 | | cov_pull_access | pass | 1,460 |
| bunching | pass | 1,581 | | | | |

Figures of the requirements from these runs:

| Figure | Value | Case |
|---|---|---|
| Fronthaul egress cycles, backhaul idle against saturated | equal on both boards, and equal to the reference model | accept |
| Backhaul frames in the saturated run | 4,000 (board A), 1,200 (board B), none dropped | accept |
| Worst fronthaul delay against the bound, cycles | 910 against 911.55 (bound8), 906 (bunching), 570 against 721.31 and 254 against 626.19 (accept) | |
| Trace records read back and matched to the trunk | 4,200 and 1,280 (accept, saturated) | accept |
| Backhaul without drops, bursty eCPRI | 1,306 backhaul frames, none dropped | bursty |
| Long backhaul frames under staggered fronthaul | 9 of 10 1000-byte frames dropped as unplaceable (r3_512), 8 of 8 (r3_1522); no other port dropped | r3_512, r3_1522 |
| HyperRAM calibration, no window | marked unusable, every record counted lost, readouts refused | hram_no_window |
| Table codes | every calendar and CAM injection on both boards detected, counted and repaired as specified | ecc_tables |

### Failures and their fixes

All three were in the testbench; the RTL did not change.

first_cycle and usb_throttle failed on their own schedule. The drain of a case began with an `at_go` at the send
time of its last frame, which fails when reached late. Both cases have an event that starts before that time and
runs past it (the rgmii_tx reset of first_cycle, board B's throttled host requests of usb_throttle), so the drain was
reached late:

```
testbench: command line 395: 638240.0 ns after the traffic start reached only at 652457.6 ns      (first_cycle)
testbench: command line 305: 84506.7 ns after the traffic start reached only at 102091.9 ns       (usb_throttle)
```

The drain now waits with `after_go`, which does not fail; each event still fails its own `at_go` when it starts late
(cd81905).

first_cycle also failed twice in the scoreboard:

```
b to a: 1 frames missing against 0 source drops and 0 downlink drops
a: 3 destination misses after the core reset, 4 to 5 frames from b lost
```

The rgmii_tx reset at 750.0 µs cut frame b5 to a7 (1,232 bytes) on the pins, as it may. The scoreboard gives each
cut to one lost frame of that destination that left the far trunk before the reset, but it gave this one to an older
frame to a7 that the core reset's window already explained, so the cut frame counted as missing. The core reset
check then counted it among the frames that must be destination misses after the release (4 where the trunk
receiver counted 3). Windows are now applied first, each cut goes to the latest lost frame that no window explains,
and the core reset check leaves cut frames out. On the stored run both errors go, and with one delivery removed from
its log the frame is still reported missing. With both fixes, first_cycle passes: every forced FIFO request was first
taken after its clear handshake (cycles 6 to 12), every edge read was served on the first served edge with its
known value, and the core reset's counters match the frames lost after it (3 destination misses, 4 frames
counted as DISABLED). usb_throttle passes with every throttled answer right.

cov_registers was written before the table codes, the HyperRAM calibration and the RGMII receive delay were merged,
and expected their registers (uplink 0x034, trunk receive 0x024 and 0x128, trace 0x018, RGMII 0x004) to be refused
as unknown offsets:

```
testbench: access a sweep_a_uplink_unknown034: status 00, expected 01
testbench: access a sweep_a_trunk_rx_unknown024: status 00, expected 01
testbench: access a sweep_a_trace_unknown018: status 00, expected 01
```

The sweep now reads and checks them as the interface gives them (9cedb29). It then passes, with 878 swept accesses on board A against 857 before.

After the last fix every stored run of the list was checked again with the final scoreboard: all 40 simulation runs (the acceptance pair as two) have no error, and
the pair has no difference. Every entry of the list therefore passes on the release RTL, three of them only with the
testbench fixes above.

## Four-state run

`make four-state` on the release RTL (tree 88e2b88):

```
87 signals, 491481 samples
four-state check passed
```

## Requirement 4 as a comparison

`FAP_TB_BUILD=build/tbcmp python3 scripts/trace_compare.py run trace_compare --jobs 2 --parallel 2` on the RTL of
9ab1445 with the testbench of 9a0ade1, the body of `make tb-trace-compare` on a build folder of its own:

```
PASS trace_compare.trace_on (2664 s)
PASS trace_compare.trace_off (2633 s)
PASS trace_compare.hram_reset (2863 s)
hram_reset: board a lost 4199 trace records
hram_reset: board b lost 1279 trace records
trace_on: board a wrote 227 trace bursts to the HyperRAM
trace_on: board b wrote 70 trace bursts to the HyperRAM
board a: trace_on 16919 trace_off 16919 hram_reset 16919 word changes
board b: trace_on 15637 trace_off 15637 hram_reset 15637 word changes
PASS trunk words equal in trace_on, trace_off, hram_reset
```

## Netlist smoke test

`make netlist-smoke` and then `make netlist-smoke-planted` on the tree of 9a0ade1 (RTL of 9ab1445), from the
synthesis of this run. The first attempt, on 1e22f5f, stopped at elaboration: the first-cycle watches, merged after
the netlist work, named `u_top.u_core` and the core probe outside the guard of the pin-level build. 9a0ade1 puts
them inside it and makes their commands fail in a pin-level run.

```
netlist testbench build: 913 s, exit 0
PASS short at pin level (1120 s)
    0 errors in 1120 s
...
FAIL short at pin level (1136 s)          (planted: one transmit data LUT of RGMII port 2 inverted)
    122 errors in 1136 s
planted netlist rejected
```

## Full-length runs

`make tb-long LONG_PARALLEL=4` on the tree of 1e22f5f (RTL of 9ab1445), on its `-O3` builds, while the testbench
list ran beside it. The runs simulated at 20 to 30 minutes per millisecond, two to four times slower than in run 29.

| Run | Result | Simulated | Figures |
|---|---|---|---|
| long_trunk65 | pass | 10.38 ms in 216 min | every port 0.99991 to 1.00003 of line rate; trunk 11,764 frames/ms, 90.35% load; fronthaul delay 73 to 92 cycles against 911.55 |
| long_train | pass | 4.24 ms in 100 min, marker every 1,024 blocks | training 0.794 ms (A) and 0.717 ms (B); relink 0.768 and 0.742 ms after a cable pull; PHY clock stop: port domain back 54.4 and 53.4 µs after the clock, next frame at 0.066 and 0.086 ms |
| long_max1522 | fail: stopped by the four-hour wall limit | 8.0 ms of 10 in 240 min | over the 7.9 ms sent: every port 0.99995 to 1.00000 of line rate both ways, trunk 79.69% and 79.68% |
| long_min64 | fail: stopped by hand; trace DROPPED 1,089 | 5.9 ms of 20 in 130 min | over 5.8 ms: every port 0.99991 to 1.00001 of line rate, trunk 60.95%; trace 11.904 M records/s (95.23 MB/s), 88.09 ms of history at that rate |

```
run           commit   marker  sim ms  wall min  frames/ms per port  of line rate      trunk frames/ms and load   fronthaul delay min-max/bound  trace                                   training and recovery ms
long_min64    1e22f5f  128     0.00    130       1487.96..1488.10    0.99991..1.00001  a:11904/60.95%             -                              a:11.904M/s 95.23MB/s drop 5445 88.1ms  -
long_max1522  1e22f5f  128     0.00    240       81.06               0.99995..1.00000  a:649/79.69% b:649/79.68%  -                              -                                       -
long_trunk65  1e22f5f  128     10.38   216       1470.45..1470.63    0.99991..1.00003  a:11764/90.35%             a:73-92/912                    -                                       -
long_train    1e22f5f  1024    4.24    100       -                   -                 -                          a:72-232/626 b:73-233/626      -                                       a:0.794 b:0.717 phy_a6:0.066 phy_b2:0.086 pull_a:0.768 pull_b:0.742
```

long_trunk65 and long_train give the figures of run 29 on the release RTL. long_min64 was stopped at 5.9 ms when it
was clear that, at 22 minutes per simulated millisecond, its 20 ms could not end in the time there was, and
long_max1522 reached the runner's four-hour wall limit at 8.0 ms. The runner first failed on the cut last line of
each log and left no figures; the log parser now stops at a line without its newline (c5c91bf), and
`scripts/run_long.py figures` wrote the figures above from the stored runs, each still failing on its short span and
unfinished simulation.

long_min64 also shows a fault of the case, not of the RTL. DROPPED read 0x441 (1,089 records) at 1.11 ms and the
same at every later sample: the trace lost its first 1,089 records because the case starts traffic before the
HyperRAM is calibrated. Since the calibration of run 23, records offered before it ends are counted as lost, as
specified, and cases with a readout poll the ready bit first, but long_min64 only captures, so it does not wait. In
run 29, before the calibration, DROPPED stayed 0 over 14 ms. The case now waits for the ready bit too (418049a); it
has not been run again. The summary's `drop 5445` above added the six cumulative samples of the counter; the figures
now take the last reading (1,089 on the stored run, which still fails).

## Line coverage

`make tb-coverage COVERAGE_PARALLEL=3` was started on the tree of 1e22f5f and stopped after 20 minutes, before any
run had finished, to leave the cores to the testbench list and the full-length runs; at three cases side by side
the list would have needed about seven hours. The line coverage of the release RTL was therefore not measured. The
last figure, 97.3% over 20 of 33 runs on the RTL of 150d7ce, is in run 28.

## CI

`bash .ci/run` from a clean clone of e5b83d3 with an empty HOME (`env -i HOME=... PATH=$PATH`):

```
PASS models (9 s)
PASS ref_model (1 s)
PASS short (864 s)
PASS r9 (2028 s)
mutant 1: caught by lint tb-short (rtl/client/fap_client_rx_desc_queue.sv:116 add_to_sub)
mutant 2: caught by lint tb-short (rtl/uplink/fap_queue_manager.sv:558 const_plus_one)
mutant 3: caught by pins-check (constraints/fap_top.lpf:30 lpf_site)
mutant 4: caught by unit-rgmii (rtl/rgmii/fap_rgmii_rx.sv:371 and_to_or)
4 passed, 0 failed
real	37m4.554s
rc 0
```

It passes, but takes 37.1 minutes against the twenty aimed at. A last dry run on 68658af, whose later commits
change the log parser, the long_min64 case, the long figures and documents, passed in 40.5 minutes on a machine
with nothing else running (`real 40m28.281s`, `PASS short (907 s)`, `PASS r9 (2202 s)`, 4 of 4 planted faults
caught), so the time is the testbench's own and not the load's. r9 is the critical path: it ran from the 4th to the
37th minute, the last quarter of an hour with nothing else on the machine. An earlier dry run, on 9a0ade1 under a load of
13 to 17, took 41.2 minutes with r9 at 2,222 s; a third one was cut when its r9 was stopped by mistake with the
testbench duplicates of this run, and is not counted.

A profile of r9 alone (`perf record` for 120 s on the build of cd81905):

```
22.61%  Vfap_tb_top___024root___eval_act__0
10.44%  Vfap_tb_top___024root___eval_act__1
 8.10%  Vfap_tb_top___024root___eval_triggers_vec__act
 5.18%  Vfap_tb_top___024root___eval_nba
 3.48%  VlTriggerScheduler::trigger(...)::Awaitable::await_suspend
 3.32%  VlTriggerScheduler::resume
 3.23%  Vfap_tb_top___024root___timing_ready
```

The design's clocked logic (`eval_nba`) takes 5%; the active region and the coroutine scheduling of the timed
testbench processes take most of the rest. The models added with the RGMII receive delay, the HyperRAM round trip
and the USB FIFO clocking wake at many time points of their own, which is the likely cause; it was not measured
model by model.

## Where each figure of the README comes from

| README status row | This record |
|---|---|
| Requirements 1 to 3, two-board testbench | Testbench |
| Requirement 4 | Requirement 4 as a comparison; Testbench (accept, trace) |
| Full-length runs | Full-length runs; run 29 for what did not finish |
| Line coverage | run 28 (not measured here) |
| Netlist smoke test, four-state run | Netlist smoke test; Four-state run |
| Place and route, routed timing, hold, utilization | Place and route |
| Clock crossings | Clock crossings |
| I/O timing budgets | I/O timing |
| Units out of context | Units alone against the estimates |
| CI, planted faults, benches of units alone | CI |

## Not repeated on the release RTL

- The four-state run is from the tree of 88e2b88 and `make io-timing` from the routed log of seed 1, both on the
  release RTL; neither depends on the testbench changes since.
- `make release` itself was not run as one target: its steps were run one by one as above, several of them on
  build folders of their own so that they could run side by side.
- The placement and routing were not run again after the testbench fixes, which change no RTL.
