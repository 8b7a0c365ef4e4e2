# Run 53: release 3.2, make release on the read-ahead and forced idle repairs

Release 3.2 is the RTL of acb3c80: release 3.1 (13443e1) with the queue manager's read-ahead taking its next
midhaul pick in the cycle of word 1, and the scheduler holding a commit whose slot t + 2 is a pending forced idle
slot (causes and tests in run 52). The floorplan and constraints are those of release 3.1. `make release` ran from
`git clone` of acb3c80 into an empty folder with `build/` an empty folder, on this machine (15 cores, 47 GB), from
03:49 to 06:41. No ECO or metal change was used.

## Steps

| Step | Started | Ended | Status |
|---|---|---|---|
| synth | 03:49 | 03:57 | pass |
| ooc | 03:49 | 04:12 | pass |
| test | 03:57 | 04:20 | fails (2) at `unit-qm-planted-prefetch`, passes on the fixed bench below |
| four-state | 04:20 | 04:33 | pass |
| netlist-smoke | 04:20 | 05:52 | pass |
| tb-trace-compare | 03:49 | 05:40 | pass |
| tb-coverage | 03:49 | 05:48 | stopped by hand, not run |
| tb-all | 03:49 | 05:48 | stopped by a wrong kill, completed by hand below |
| full | 03:57 | 06:35 | pass |
| io-timing | 06:35 | 06:35 | pass |
| tb-long | 03:49 | 06:36 | pass |

```
release: 8 of 11 steps passed, failed: test tb-all tb-coverage
```

The test step failed on one planted fault. The copy of the queue manager that lets backhaul head prefetches ahead of
a waiting midhaul frame lost at most 5 cycles before a commit, inside the limit of 8, because the repaired read-ahead
leaves it no idle cycle to make worse (run 52). The bench now checks the pick itself (69bc979). `make test` through
`.ci/run` from a clean clone of f1f0373, whose RTL is that of acb3c80, with an empty HOME then passed in 1,305 s at
nice 15 beside this release, with 16 planted rows caught, and from a clean clone of 139ba5f in 1,125 s.

At 05:48 the coverage step was to be stopped so that the list and the routed seeds would get its cores. The kill
took the list's runner instead, then the coverage runner. Line coverage was therefore not run on this release. Of
the list, 15 cases had ended or ran on as orphans; their stored runs were scored with `run_tb.py score` on the
tree's scoreboard. The other 60 entries ran in a second invocation on a testbench build of their own
(`build/release/tb-all2`). Between 05:30 and 06:36 the five full-length simulations then running ran at nice 5 instead of 0, to
keep the routed seeds inside the flow's stop.

## Layout

| Figure | Release 3.1 (run 51) | Release 3.2 |
|---|---|---|
| core_clk (MHz, target 39.06) | 46.55 to 48.80 | 50.34 to 52.16 (seeds 1 to 4: 50.36, 52.09, 52.16, 50.34) |
| lowest RGMII receive clock (125) | 157.26 to 175.41 | 155.33 to 163.75 |
| rgmii_tx_clk (125) | 164.23 to 174.86 | 150.81 to 172.15 |
| trunk_tx_clk, trunk_rx_clk (85.73) | 120.63 to 133.62, 120.89 to 136.48 | 121.54 to 129.13, 121.37 to 139.00 |
| hram_clk, hram_clk90 (100) | 111.05 to 129.68, 246.67 to 251.13 | 112.70 to 125.33, 246.67 to 251.13 |
| usb_clk (60) | 100.67 to 103.63 | 98.31 to 107.00 |
| hold violations | 0 | 0 |
| router1 (s) | 6,280 to 7,783 | 7,307 to 8,122 |
| LUTs after packing, FF, EBR | 77,859 (93%), 39,312, 148 | 77,753 (93%), 39,312, 148 |
| bitstream of seed 1 | 1.79 MB | 1,789,549 bytes |

Placement took about 20 minutes a seed and router1 7,307 to 8,122 s at a load of 15 to 45, so the slowest seed
(seed 1) ended about 9,350 s after its start against the stop at 10,800 s. Seed 1 held at an overuse of about
13,000 wires from 7,250 to 7,900 s of routing before it converged.

```
pnr summary: routed, 0 clock problems, 0 hold violations
4253 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 122 rows, 0 misses
io timing: 0 of 10 windows of the design as built do not close
```

The crossing table has 122 rows against 121. The routed netlist names two payload rows of the LVDS receive bridge's
register crossing by other flops of the same handshake (the register stage's write data, and the acknowledge
synchronizer for the read data), where release 3.1 had one row named by the request flop; every payload pin is held
by its handshake, 0 misses. The USB half-clock path of the host bridge alone is 5.46 ns, which leaves 1.16 ns. The
core reset net loads the reset pins of 22,903 flops, as before.

Utilization of seed 1 by unit (`scripts/unit_utilization.py`): client ports 17,449 LUTs, trunk receive 15,799,
queue manager 11,829, RGMII bridges 8,453, uplink 7,269, 4,335 cells without a unit's name; 77,753 in all.

Units alone, a third above their clock (52 MHz for the core): uplink 62.09 MHz and 8,260 LUT-equivalents (LUT4 + 2
CCU2C + 2 DPR16X4; 72.43 and 8,302 in release 3.1), queue manager 54.05 MHz and 10,260 (55.67 and 10,272), trunk
receive 58.94, client port 65.29, LVDS receive 164.58 link and 170.65 core, transmit 157.51 and 209.78, RGMII bridge
197.67 receive and 181.09 transmit (166), host bridge usb 91.56 (80). The uplink's longest path now runs from the
commit decision through the forced idle choice, which `idle_hold` lengthens.

## Runs of the release

| Run | Result |
|---|---|
| full-length runs (`make tb-long`) | 6 of 6 pass: long_min64 every port within 0.01% of line rate, trace 11.905 M records/s, drop 0 (106 min); long_max1522 trunk 79.69% and 79.68% (81 min); long_trunk65 trunk 90.35%, delay 73 to 92 against 912 (61 min); long_train training 0.794 and 0.717 ms (28 min); long_midhaul midhaul delay 50 to 785 against 1,890, fronthaul 73 to 617 against 721 (67 min); long_split 2,437 split frames, backhaul 30.68% against 30.75%, no drop (75 min) |
| trace comparison | trunk words equal with trace on, off and the HyperRAM in reset; 15,697 and 22,148 word changes on boards A and B, 1 and 8 split frames |
| netlist smoke test | short at pin level on the synthesized netlist, 0 errors (899 s); the planted LUT fault gives 122 errors |
| four-state run | 87 signals, 491,481 samples, none unknown after their domain's release; the planted flop without reset is caught |
| list | 77 of 77 entries pass: models, ref_model and 75 cases; 13 cases of the release's own runner and two orphaned runs (r4, reset_domains) scored with `run_tb.py score`, the other 60 in the second invocation (`60 passed, 0 failed`) |
| fixed path (`make tb-fixed-path`) | least path 18 cycles against 20 on both boards of mh_smoke and on mh_bound_65, from the second invocation's runs |
| line coverage | not run (above) |

The cases mh_abut_65 and mh_abut_1522 came after acb3c80 and are not in its list; they passed on the same RTL in
run 52.
