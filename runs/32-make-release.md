# Run 32: make release as one target from a clean checkout

Tree: 1cd5b7d. Its RTL, constraints and flow settings are those of 9ab1445 (release 1.0); the routed runs of run 30
used e186dc8, whose RTL differs in one comment. `git clone` of 1cd5b7d into an empty folder, `build/` an empty
folder, then `make release` on this machine (15 cores, 47 GB) from 14:25 to 17:52 UTC. Between 16:39 and 16:54 a
CI dry run of the same commit shared the machine (below).

## Changes to the release target

As committed before (three steps at a time, in list order) `make release` would have started the CI checks, the
routed seeds and the units out of context together, so two makes would have synthesized the same netlist into the
same folder, and the I/O budgets would have read the routed log of seed 1 before it was written; the list and the
trace comparison would have built the testbench into CI's folder while CI ran from it; and the full-length runs,
the longest step, would have started last. d5e54c3 and 1cd5b7d changed it:

- every step side by side, the full-length runs and routed seeds at normal priority, the list, the coverage run and
  the trace comparison at nice 10;
- synthesis is a step of its own, before the routed seeds and the CI checks; the CI checks before the netlist
  smoke test and the four-state run (they build its BRAM models and logs); the routed seeds and the units out of
  context before the I/O budgets;
- the list and the trace comparison build in folders of their own (`build/release/tb-all`,
  `build/release/tb-compare`);
- as the niced batches wait for cores, their wall-clock limit is 14,400 s a simulation (`TB_ALL_WALL`,
  `COMPARE_WALL`; 3,600 and 5,400 s when run alone). A first start at 14:07 with the old limits was stopped after
  15 minutes, when the niced simulations were getting a quarter of a core each, which would have stretched accept
  and r4 of the list beyond 3,600 s.

The summary's quoted lines were narrowed afterwards (the expected FAIL lines of the lookup bench without its check
codes, the coverage totals) and the table below printed again from the same logs with `make release-summary`.

## Steps

| Step | Started | Ended | Status |
|---|---|---|---|
| tb-long | 14:25 | 17:52 | pass |
| synth | 14:25 | 14:31 | pass (355 s) |
| full | 14:31 | 15:30 | pass |
| test | 14:31 | 14:45 | pass |
| tb-all | 14:25 | 16:29 | pass |
| tb-coverage | 14:25 | 16:28 | pass |
| tb-trace-compare | 14:25 | 15:30 | pass |
| ooc | 14:25 | 15:08 | pass |
| netlist-smoke | 14:45 | 15:20 | pass |
| four-state | 14:45 | 14:48 | pass |
| io-timing | 15:30 | 15:30 | pass |

`make release-summary` on the logs of this run, with the quoting of the summary as committed (long lines cut at
twelve quoted lines a step by the script):

| step | status | figures |
|---|---|---|
| tb-long | pass | long_min64    1cd5b7d  128     20.50   192       1487.96..1488.10    0.99991..1.00000  a:11903/60.95%             a:72-75/721                    a:11.905M/s 95.24MB/s drop 0 88.1ms  -<br>long_max1522  1cd5b7d  128     10.41   142       81.06               0.99995..1.00000  a:648/79.69% b:649/79.68%  a:573-580/912                  -                                    -<br>long_trunk65  1cd5b7d  128     10.38   98        1470.45..1470.63    0.99991..1.00003  a:11764/90.35%             a:73-92/912                    -                                    -<br>long_train    1cd5b7d  1024    4.24    41        -                   -                 -                          a:72-232/626 b:73-233/626      -                                    a:0.794 b:0.717 phy_a6:0.066 phy_b2:0.086 pull_a:0.768 pull_b:0.742<br>long runs: all figures inside their limits |
| synth | pass | End of script. Logfile hash: efec7dbf78, time: 355.42s, user: 326.06s, system: 4.71s, MEM: 2354.04 MB peak |
| full | pass | trunk_rx_clk                   110.42 MHz  target   85.73  PASS  (routed)<br>pnr summary: routed, 0 clock problems, 0 hold violations<br>core_clk                        49.90 MHz  target   39.06  PASS  (routed)<br>trunk_rx_clk                   102.80 MHz  target   85.73  PASS  (routed)<br>pnr summary: routed, 0 clock problems, 0 hold violations<br>core_clk                        51.78 MHz  target   39.06  PASS  (routed)<br>trunk_rx_clk                   118.75 MHz  target   85.73  PASS  (routed)<br>pnr summary: routed, 0 clock problems, 0 hold violations<br>core_clk                        51.78 MHz  target   39.06  PASS  (routed)<br>trunk_rx_clk                   118.75 MHz  target   85.73  PASS  (routed)<br>pnr summary: routed, 0 clock problems, 0 hold violations<br>4250 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 121 rows, 0 misses |
| test | pass | PASS trunk words equal in 2 runs<br>mutant 1: caught by lint tb-short (rtl/client/fap_client_rx_desc_queue.sv:116 add_to_sub)<br>mutant 2: caught by lint tb-short (rtl/uplink/fap_queue_manager.sv:558 const_plus_one)<br>mutant 3: caught by pins-check (constraints/fap_top.lpf:30 lpf_site)<br>mutant 4: caught by unit-rgmii (rtl/rgmii/fap_rgmii_rx.sv:371 and_to_or)<br>4 passed, 0 failed<br>PASS models (13 s)<br>PASS ref_model (1 s)<br>PASS short (206 s)<br>PASS r9 (496 s)<br>4 passed, 0 failed |
| tb-all | pass | PASS mdio (1211 s)<br>PASS gates (469 s)<br>PASS rgmii_rx_delay (533 s)<br>PASS hram_moved (1080 s)<br>PASS hram_no_window (523 s)<br>PASS first_cycle (688 s)<br>PASS first_cycle_rx (518 s)<br>PASS usb_throttle (601 s)<br>PASS ecc_tables (589 s)<br>PASS cov_registers (773 s)<br>PASS cov_trace_storm (594 s)<br>PASS cov_pull_access (425 s) |
| tb-coverage | pass | uncovered lines by cause: elaboration 20, no case 55, testbench limit 15, tool 4, unreachable 10<br>RTL line coverage: 4399 of 4503 lines, 97.7% (target 90%) |
| tb-trace-compare | pass | PASS trunk words equal in 2 runs<br>PASS trace_compare.trace_on (2379 s)<br>PASS trace_compare.trace_off (2424 s)<br>PASS trace_compare.hram_reset (2460 s)<br>PASS trunk words equal in trace_on, trace_off, hram_reset |
| ooc | pass | Info: Max frequency for clock 'core_clk': 177.21 MHz (PASS at 52.00 MHz)<br>Info: Max frequency for clock 'link_clk': 137.76 MHz (PASS at 114.01 MHz)<br>Info: Max frequency for clock 'core_clk': 140.47 MHz (PASS at 52.00 MHz)<br>Info: Max frequency for clock 'link_clk': 134.99 MHz (PASS at 114.01 MHz)<br>Info: Max frequency for clock 'core_clk': 164.93 MHz (PASS at 52.00 MHz)<br>Info: Max frequency for clock 'link_clk': 170.74 MHz (PASS at 114.01 MHz)<br>grep -E "Max frequency for clock" build/uplink/ooc/fap_uplink_pnr.log / tail -1<br>Info: Max frequency for clock 'clk': 65.04 MHz (PASS at 52.00 MHz)<br>grep -E "Max frequency for clock" build/uplink/ooc/fap_queue_manager_pnr.log / tail -1<br>Info: Max frequency for clock 'clk': 58.85 MHz (PASS at 52.00 MHz)<br>grep -E "Max frequency for clock" build/trunk/ooc/fap_trunk_rx_pnr.log / tail -1<br>Info: Max frequency for clock 'clk': 59.82 MHz (PASS at 52.00 MHz) |
| netlist-smoke | pass | FAIL short at pin level (820 s)<br>planted netlist rejected<br>PASS short at pin level (837 s) |
| four-state | pass | rejected tests/cases/fourstate/bad_unknown.sed<br>four-state check passed |
| io-timing | pass | io timing: 0 of 8 windows of the design as built do not close |

release: 11 of 11 steps passed

## Each figure beside the README's

The README's figures come from runs 30 and 31, where each step was run on its own.

| Item | This run (1cd5b7d) | README before this run |
|---|---|---|
| Routed seeds | 4 of 4 route with router1, no allow-fail option; every clock of the specification met on every seed, hold 0 violations on every seed | the same (runs/30) |
| core | 51.78, 50.77, 51.69, 49.90 MHz on seeds 1 to 4 (39.06) | 49.90 to 51.78 |
| rgmii_tx | 161.13, 157.23, 162.15, 162.05 (125) | 157.23 to 162.15 |
| lowest RGMII receive clock | 164.15, 158.03, 173.22, 168.49 (125) | 158.03 to 173.22 |
| trunk_tx | 141.16, 146.61, 137.32, 143.51 (85.73) | 137.32 to 146.61 |
| trunk_rx | 118.75, 110.42, 122.59, 102.80 (85.73) | 102.80 to 122.59 |
| hram | 135.03, 128.58, 115.14, 109.23 (100) | 109.23 to 135.03 |
| hram_clk90 | 260.01, 196.08, 211.33, 222.42 (100) | 196.08 or more |
| usb | 97.52, 95.26, 95.28, 103.94 (60) | 95.26 to 103.94 |
| Utilization, seed 1 | 70,403 of 83,640 LUTs (84%), 37,702 FF, 147 of 208 EBR, 16 of 56 DCCA | the same |
| Bitstream of seed 1 | packs, 1,701,243 bytes | 1.70 MB |
| Placement picture of seed 1 | byte for byte the committed runs/placement.png | - |
| Crossings of seed 1 | 121 rows, 4,250 capture pins (18 from input pads), 0 misses | the same |
| Units out of context | uplink 65.04, queue manager 58.85, client port receive 63.79, trunk receive 59.82 (52); RGMII receive 174.76, transmit 213.49 (166); LVDS receive 170.74, transmit 137.76 (114); HyperRAM controller 170.56, trace 150.53 (133) | the same, and trunk receive 60.49 on seed 2 of run 26 (not a release step) |
| I/O budgets | 0 of 8 windows of the design as built open; RGMII receive 0.09 setup, 0.08 hold; USB worst 0.83 ns; HyperRAM read calibrated, no window at 9.5% of round trips | the same |
| CI checks (`make test`) | pass in 14 minutes beside the other steps; short 206 s, r9 496 s; 4 of 4 planted faults caught | pass; 4 of 4 |
| Whole list | 41 of 41 pass at nice 10 (accept 5,758 s, r4 4,844 s) | 41 of 41 |
| Trace comparison | pass: 16,919 and 15,637 word changes equal in all three runs; 4,199 and 1,279 records lost with the HyperRAM in reset; 227 and 70 bursts written with capture on | the same |
| Line coverage | 97.7%, 4,399 of 4,503 lines, all 40 runs of one build, causes: 55 no case, 20 elaboration, 15 testbench limit, 10 unreachable, 4 tool | the same figure, with first_cycle and first_cycle_rx merged from a second build |
| Netlist smoke test | short at pin level, 0 errors in 837 s; the planted LUT fault fails with 122 errors in 820 s | 0 errors (1,021 s); 122 errors |
| Four-state run | 87 signals, 491,481 samples after their domains' release, none unknown; a missing log and nine bad logs (an unknown among them) rejected; the planted flop without its reset (`make four-state-planted`) is not a step and was not run | 87 signals, 491,481 samples; the planted flop caught (runs/31) |
| long_min64 | 20.50 ms in 192 min: every port 1487.96 to 1488.10 frames/ms (0.99991 to 1.00000 of line rate), trunk 60.95%, delay 72 to 75 against 721.31, trace 11.905 M records/s with DROPPED 0, 88.1 ms of history | the same figures, 173 min alone |
| long_max1522 | 10.41 ms in 142 min: every port 0.99995 to 1.00000 of line rate, trunk 79.69% and 79.68%, delay 573 to 580 | the same |
| long_trunk65 | 10.38 ms in 98 min: trunk 90.35%, delay 73 to 92 against 911.55 | the same |
| long_train | 1,024-block markers: training 0.794 and 0.717 ms, relink 0.768 and 0.742 ms after a cable pull, next frame 0.066 and 0.086 ms after a PHY clock returns | the same |

## CI dry run

`.ci/run` on a clean clone of 1cd5b7d with `env -i HOME=<empty folder>`, from 16:39 beside the last two full-length
runs: pass in 880 s, 4 of 4 planted faults caught.

## Not run

- `make hold-case-capture` is a listed miss (nextpnr's hold check, README known issues) and is not a step.
- Router2 and the optional `PNR_EXTRA` settings were not run.
