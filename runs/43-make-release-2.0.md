# Run 43: make release as one target on release 2.0

Two runs of `make release`, each from `git clone` into an empty folder with `build/` an empty folder, on this machine
(15 cores, 47 GB). The RTL, constraints and flow of both trees are those of 530cdeb, the release 2.0 RTL.

| Run | Tree | Started | Ended | Result |
|---|---|---|---|---|
| first | 0475d4f | 10:01 | 12:47 | 10 of 11 steps pass, tb-all fails on its fixed path check |
| second | cdec7e0 | 12:37 | 15:28 | 11 of 11 steps pass |

## First run: the fixed path check started beside the list

The tb-all step names three targets (`tb-build tb-all tb-fixed-path`). The step's make inherited the jobserver of
the release, so the three started together, and the fixed path check read the logs of mh_smoke and mh_bound_65
before the list had written them:

```
FileNotFoundError: [Errno 2] No such file or directory: '.../build/release/tb-all/runs/mh_smoke/run.log'
make[2]: *** [mk/tb.mk:28: tb-fixed-path] Error 1
```

The list itself passed, 58 of 58, and `make tb-fixed-path` on the same runs afterwards gave the figures of run 42
(least path 18 cycles against 20 on both boards of mh_smoke and on mh_bound_65). The summary failed the release, as
it must. cdec7e0 runs the targets of each step one after another (`$(MAKE) -k -j1`), and the second run was started
from a clean clone of it. Between the two runs main also gained test-side changes only: the trunk receive case
against busy page return banks (runs/44) and trace_wrap_loss with its loss check (runs/45), so the second run's
list has 59 entries.

## Steps of the second run

| Step | Started | Ended | Status |
|---|---|---|---|
| tb-long | 12:37 | 14:56 | pass |
| synth | 12:37 | 12:45 | pass |
| full | 12:45 | 14:26 | pass |
| test | 12:45 | 13:04 | pass |
| tb-all | 12:37 | 15:28 | pass |
| tb-coverage | 12:37 | 15:20 | pass |
| tb-trace-compare | 12:37 | 13:39 | pass |
| ooc | 12:37 | 13:03 | pass |
| netlist-smoke | 13:04 | 14:17 | pass |
| four-state | 13:04 | 13:17 | pass |
| io-timing | 14:26 | 14:26 | pass |

## Figures against release 2.0

Both runs gave the figures of the release record (run 42) wherever the step is deterministic. The routed seeds are
the same placements: every seed's summary is byte for byte that of the first run, the bitstream of seed 1 and the
placement picture are byte for byte the committed ones, and the crossing table differs from
`doc/crossing_table.rst` only in the commit of its title line.

| Figure | Run 42 | First run | Second run |
|---|---|---|---|
| core_clk, seeds 1 to 4 (MHz) | 47.92, 48.52, 50.50, 48.12 | same | same |
| hram_clk90, every seed (MHz) | 251.13 | 251.13 | 251.13 |
| hold violations, every seed | 0 | 0 | 0 |
| router1 a seed (s) | 6,258 to 6,339 | 4,276 to 4,314 | 4,897 to 4,955 |
| LUTs after packing | 76,207 (91%) | 76,207 | 76,207 |
| crossings | 121 rows, no miss | 121, no miss | 121, no miss |
| I/O windows open | 0 of 10 | 0 of 10 | 0 of 10 |
| units alone: uplink, queue manager, trunk receive (MHz) | 57.84, 55.38, 59.81 | same | same |
| full-length runs | 5 of 5 | 5 of 5 | 5 of 5 |
| long_min64 wall time (min) | 101 | 85 | 92 |
| long_midhaul midhaul delay against 1,890 | 50 to 785 | 50 to 785 | 50 to 785 |
| list | 58 of 58 | 58 of 58 | 59 of 59 |
| line coverage | 97.9% (4,898 of 5,002) | 97.9% (4,898 of 5,002) | 98.1% (4,905 of 5,002) |
| trace comparison, word changes a and b | 16,184 and 15,245, equal | same, equal | same, equal |
| netlist smoke test, planted fault | 0 errors, rejected | pass, rejected | pass, rejected |
| four-state run, planted fault | pass, caught | pass, caught | pass, caught |
| planted faults in `make test` | 10 caught | 10 caught | 12 caught (5 and 9 added, runs/44 and runs/46) |

The summary of the second run:

```
release: 11 of 11 steps passed
```

Lines of the second run's step logs:

```
long runs: all figures inside their limits
pnr summary: routed, 0 clock problems, 0 hold violations          (each seed)
4253 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 121 rows, 0 misses
12 passed, 0 failed                                                (planted faults of make test)
59 passed, 0 failed                                                (the list)
.../mh_smoke/run.log board a: 80 midhaul frames, least path 18 cycles (32 frames), limit 20: ok
RTL line coverage: 4905 of 5002 lines, 98.1% (target 90%)
PASS trunk words equal in trace_on, trace_off, hram_reset
PASS short at pin level (728 s)
planted netlist rejected
planted unknown caught
io timing: 0 of 10 windows of the design as built do not close
```

The coverage run of the second tree covers the CALIBRATION write to a working HyperRAM (trace_wrap_loss), so its
row in the cause table was left without an uncovered block and was removed; 48 lines remain without a case.

## Not run

The second run was the only complete pass of the target. It shared the machine with a CI dry run and unit benches at
nice 15, and its wall time of 2 hours 51 minutes is that of this machine. It was not tried on a slower machine. The full
step of the four seeds side by side took 87 and 101 minutes in the two runs, so on a machine half as fast a seed
would come close to the flow's three-hour stop, while the full-length runs stop on their own progress and not on a
fixed time.
