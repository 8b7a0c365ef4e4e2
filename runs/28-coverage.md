# Run 28: line coverage over the testbench cases

## What was run

`make tb-coverage` was run for the first time over the list `all`, on a coverage build of the RTL of 150d7ce (the
branch changes no RTL). The build took about 5 minutes with `--jobs 2`. The cases ran four at a time on a machine
whose load average stayed between 19 and 35 on 15 cores, so every case took three to five times its time in run 21
(short 1,330 s against 250 s, r1 1,196 s against 215 s, ecc 3,572 s against 1,235 s).

At that speed the list would have needed more than four hours. We stopped the runner of `scripts/run_tb.py` after
the first hour, left its four simulations running, and ran the remaining cases by hand, four at a time, in order of
the logic that only they reach: the new cases, the host and reset cases, then the scheduling variants. r4 was stopped
after 78 minutes at 2.0 of its 5.3 ms. All of its events had run, but Verilator writes the coverage file only at
the end of a run, so r4 left none.

## Report checks

`scripts/coverage_report.py` now counts every file below `rtl/` in its prototype form, merges exactly the runs of the
list and stops without a figure when one of them has no coverage file, an empty one, one without a point or one
older than the build. Run on the folder of this measurement while cases were still missing, it refused:

```
coverage: r4: no coverage.dat, the run is missing or did not finish
coverage: r5: no coverage.dat, the run is missing or did not finish
...
coverage: 25 of 32 runs unusable, no figure
make: *** [mk/coverage.mk:20: coverage-report] Error 2
```

`make coverage-report-check` rejects its three bad run folders (a run missing, an empty file, a file without a
point). The report of 7f88898 merged whatever coverage files it found, so a run that timed out would have lowered the
figure without a word, and it counted the clock gate, whose only procedural block is in its silicon form, as a module
never elaborated (6 lines).

## Result

20 of the 33 runs finished before this record was written. Over them the RTL line coverage is 97.3%, above the
90% target. `make coverage-report` refuses to give a figure while runs of the list are missing, so the figures below
come from `scripts/coverage_report.py --expect` with the runs that finished.

```
rtl/rgmii/fap_rgmii_rx.sv                           234      214   91.5%
rtl/trace/fap_trace.sv                              324      317   97.8%
rtl/trunk/fap_lvds_rx_train.sv                      332      321   96.7%
rtl/uplink/fap_queue_manager.sv                     576      554   96.2%
uncovered lines by cause: elaboration 20, no case 50, not run 7, testbench limit 23, tool 4, unreachable 9
RTL line coverage: 4107 of 4220 lines, 97.3% (target 90%)
```

| Runs | Lines covered | Figure |
|---|---|---|
| short alone | 3,685 of 4,220 | 87.3% |
| 14 older cases (short, r1, r3_512, r3_1522, bound8, accept idle run, reset_core, reset_domains, slip, marker_fault, ecc, late_answer, usb_timeout, mdio) | 4,072 | 96.5% |
| the same and the three new cases | 4,107 | 97.3% |
| the same, trace, gates and r2 (20 runs) | 4,107 | 97.3% |

The earlier 89.0% for short (3,290 of 3,698 lines) was measured on an RTL with 522 fewer counted lines. Every
uncovered block has a cause in `doc/coverage_causes.csv`. Of the 36 blocks, 7 lines wait for r4, which was not
measured, and 50 lines are reachable but driven by no measured case. The rest are state register defaults, constant
functions, one Verilator artefact and inputs that the testbench models cannot make.

Not measured: r4 (stopped, see above), the saturated run of accept, r5, r8, r9, downlink, bursty, bunching,
rebuild, class_change, class_change_1200, table_update and reserve_mix. rebuild, class_change, table_update and
downlink were still running when this record was written.

## New cases

| Case | Checks | Lines it alone adds | Result |
|---|---|---|---|
| cov_registers | every register of board A read with its fixed value, read-only ones refused, counters cleared, read-write ones written back, offsets past each unit, unaligned and unmapped addresses refused, entries 0 and 15 of the destination table read back, a trace read of zero records refused, the clock monitor counts inside their limits, then traffic counted exactly (857 register accesses) | 29 | pass on the second run (1,092 s) |
| cov_trace_storm | runts of 24 to 28 bytes at line rate on all eight ports of board A with capture on: RUNTS 1,500 on each port, DROPPED 1,564, the 320 frames after the storm delivered as the model predicts | 0 | pass (750 s) |
| cov_pull_access | a link-side register read as the cable is pulled, CLOCK_LOSS 0x100 and both receive bridge registers refused during the pull, LOSS_COUNT_8 exactly 1 after it, traffic delivered | 5 | pass on the second run (713 s) |

cov_registers failed on its first run with two errors of its own: it expected IDLE_WORDS of the uplink to stay 0
without traffic, but the uplink counts every idle word, as the interface description says. The sweep now reads it as
a live counter. It also reads entries 0 and 15 of the destination table back, and the host refuses a trace read of
zero records. The second run passes. cov_pull_access failed on its first run because it expected the core-side STATUS
of the receive bridge to answer while the receive domain was held in reset. The decoder refuses every access to a unit
whose domain is in reset, as the global register rules give, so the case now expects status 01 there.

No RTL defect was found. Every register of board A read, refused and cleared as the interface description gives.

## Not checked

- The figure over the whole list was not measured: 13 of 33 runs are missing. A release must run `make tb-coverage`
  on its own RTL. From the case times of run 21 that takes about an hour and a half at four side by side on an idle
  machine. Under the load of this run it took three to five times as long per case.
- cov_trace_storm adds no line, because reset_domains already loses trace records while the HyperRAM domain is held in
  reset. It is kept as the only case that loads the trace beyond the HyperRAM rate.
- A fourth case, cov_qm_overload, was tried and is not kept. It raised one queue's cap to the whole shared buffer and
  expected CAP and FULL drops. None came, because the read mux holds a frame back in its ingress buffer while
  `qm_accept` is low (the drops were BUFFER_FULL), as the specification says, and the frames of port 7 that waited
  behind the full buffer broke the reference model's assumption that a backhaul frame reaches its queue within 450
  cycles of its arrival (4,266 pick and idle-slot errors). A second version with the reset caps dropped 11 frames of
  each long-frame port as BUFFER_FULL and still failed: 30 pick errors from the same assumption, since frames held
  in the ingress buffer reach the queue thousands of cycles after their arrival, and 10 frames of each short-frame
  port lost in the far downlink (counted), because the two long-frame bursts filled its shared pool when the fronthaul
  ended. Neither failure shows an RTL fault. The case needs a reference model that knows `qm_accept` and a far side
  that does not fill, and there was no time to rerun it. CAP and FULL are reached only after a cap is lowered under a
  transfer, and no case does that.
- trace dropped no frame at the queue manager in this run, so its check of queue manager drop records against the
  counters compared zero with zero, and the drop record path of the trace unit (fap_trace.sv lines 193 to 197) is
  reached by no measured case.
- The coverage data of the runs and the annotated sources are not committed.
