# Run 29: full-length runs at the stated rates

Tree: the RTL of 150d7ce, which is the RTL of 4574800 and is not changed by this run. The runs at the 128-block
marker period use testbench binaries built from 150d7ce itself. The run at the image's 1,024 blocks uses a binary
built from 6ba75fd, whose testbench adds only a log line for the trunk link state. Each figure log names the commit of
its binary and of the scripts that computed its figures. Up to five simulations of ours ran at once, with builds at
`--jobs 2`, while other jobs kept the load of the 15-core machine between 25 and 36.

## Setting up the runs

The four cases are `tests/cases/tb/long_*.json`. `scripts/run_long.py` builds the testbench in two variants and runs
a case, then the scoreboard's usual checks, then the figures of `long_figures` in `tb/scoreboard.py`. It writes one
figure log per run, which `scripts/long_summary.py` reads. The marker period is set by the define
`FAP_LVDS_SIM_MARKER_BLOCKS`, which `scripts/run_tb.py` passes as 128 and `fap_lvds_pkg` otherwise takes as 1,024.
The long_train binary is built without it.

We first measured a 0.5 ms cut of long_min64 on the standard build, with the trace registers read every 25 µs. It
ran at 24 to 53 minutes per simulated millisecond, far slower than the cases that followed. The USB reads every 25 µs
were the likely cause, since the same traffic with a read every 150 µs ran at 9 to 15 minutes per millisecond. The
full cases read the trace every millisecond. The cut run passed every scoreboard check but one. Its last register
sample, at 500.0 µs, took until 501.8 µs, and the sequencer flagged the start of the last frame, due at 500.3 µs, as
late. The full cases leave at least 18 µs between the last sample and the last frame.

We then built the testbench with `-O3` on the evaluation code (`OPT_FAST=-O3`, no `-march=native`). The build took
33 minutes against 10 for the standard `-Os`, under the same load. Run side by side on long_max1522 traffic, it
simulated 1 ms in 11.4 minutes against 15.6 for the standard build. `make tb-long` therefore builds with `-O3`. The
long_train run had already started on a standard build at 1,024 blocks.

| Run | Build | Traffic stated | Traffic run | Simulated | Wall | Min per simulated ms | Result |
|---|---|---|---|---|---|---|---|
| long_trunk65 | -O3, 128 | 10 ms | 10 ms | 10.38 ms | 85 min | 8.2 | pass |
| long_max1522 | -O3, 128 | 10 ms | 10 ms | 10.41 ms | 103 min | 9.9 | pass |
| long_min64 | -O3, 128 | 20 ms | 14 ms | 14.39 ms | 111 min | 7.7 | passes at 14 ms, length not reached |
| long_min64 | -O3, 128 | 20 ms | 20 ms | 12.0 ms | 92 min | 7.7 | stopped at 12.0 ms, about an hour short |
| long_min64 | -Os, 128 | 20 ms | 3 ms | 3.37 ms | 42 min | 12.5 | passes at 3 ms |
| long_train | -Os, 1,024 | 3 ms (set here) | 3 ms | 4.24 ms | 60 min | 14.2 | 1 error, passes after the scoreboard fix below |

Three shorter runs were stopped to free their slots for the runs above, and are not results: long_min64 on the
standard build at 1.35 ms of 20, and 3 ms and 2.5 ms cuts of long_trunk65 and long_max1522 at 2.04 and 2.01 ms.

## Figures

```
run           commit   marker  sim ms  wall min  frames/ms per port  of line rate      trunk frames/ms and load   fronthaul delay min-max/bound  trace                                training and recovery ms
long_min64    150d7ce  128     14.39   111       1487.96..1488.10    0.99991..1.00001  a:11903/60.95%             a:72-75/721                    a:11.904M/s 95.23MB/s drop 0 88.1ms  -
long_max1522  150d7ce  128     10.41   103       81.06               0.99994..1.00000  a:648/79.69% b:649/79.68%  a:573-580/912                  -                                    -
long_trunk65  150d7ce  128     10.38   85        1470.45..1470.62    0.99991..1.00002  a:11764/90.35%             a:73-92/912                    -                                    -
long_train    6ba75fd  1024    4.24    60        -                   -                 -                          a:72-232/626 b:73-233/626      -                                    a:0.794 b:0.717 phy_a6:0.066 phy_b2:0.086 pull_a:0.768 pull_b:0.742
FAIL long_min64: planned for 14 ms of traffic, 20 ms needed
FAIL long_min64: a0: offered traffic spans 14.0172 ms of 20.0
FAIL long_min64: a0: core traffic spans 14.0173 ms of 20.0
...
FAIL long_min64: a: record rate measured over 13.3 ms
long runs: 26 failures
```

Rates are frames per ms from the first to the last frame start at each place. Every port lies within 0.01% of its
line rate at the PHY, at the core and at the far port (the limit is 0.1%). The trunk loads match the sum of the
ports' line rates: 90.350% against 90.353% for eight ports of 65-byte fronthaul, and 79.69% and 79.68% for eight
ports of 1522-byte frames each way. Every fronthaul frame of every run left in the cycle that the model predicts, and
the shortest hold was 52 cycles in every run.

long_min64 ran 14 ms of 64-byte frames on all eight ports of board A. Between the first and the last sample of the
write pointer, 13.3 ms apart, the trace wrote 158,327 records, one for each of the 158,327 frames taken in at the
core. That is 11.904 M records/s or 95.23 MB/s. DROPPED read 0 in each of its 21 samples and at the end, so no record
was lost. The 8 MiB ring therefore holds 8,388,608 / 95.23 MB/s = 88.08 ms of history, as the specification gives. The
delay of its 83,440 fronthaul frames was 72 to 75 cycles.

long_train trained both links from power-up in 0.794 ms (board A) and 0.717 ms (board B) from the release of the
trunk_rx domain, close to the typical 0.74 ms (29 periods) of the specification. After both directions of the cable
were pulled for 100 µs, the receivers saw the clock loss within 1.9 µs and were up again 0.768 and 0.742 ms after the
cable returned, of which the training itself took 0.715 and 0.690 ms. After a PHY clock was stopped for 100 µs, the
port's receive domain left reset 54.4 µs (a6) and 53.5 µs (b2) after the clock returned, and the next frame reached
the core after 66 and 86 µs. Every figure is far inside the 10 ms of the requirement.

`make tb-long-check` runs the summary on the figures of the four finished runs in `tests/cases/long_good/`, each held
to its own traffic length, and with each bad excerpt of `tests/cases/long_bad/` in place of its run. It passes the
good set and rejects every excerpt in about 3 s:

```
python3 scripts/long_summary.py --length-from-log tests/cases/long_good > /dev/null
rejected tests/cases/long_bad/cut_line/
rejected tests/cases/long_bad/ended_early/
rejected tests/cases/long_bad/missing_delay/
rejected tests/cases/long_bad/missing_length/
rejected tests/cases/long_bad/missing_run/
rejected tests/cases/long_bad/rate_low/
rejected tests/cases/long_bad/short_marker/
rejected tests/cases/long_bad/slow_relink/
rejected tests/cases/long_bad/trace_dropped/
rejected tests/cases/long_bad/trunk_load_low/
```

## Failure in long_train and its fix

long_train first failed with one error:

```
ERROR b to a: 1 frames missing against 0 source drops and 0 downlink drops
```

The lost frame was a 1319-byte backhaul frame on b2. The PHY clock of b2 returned at 1,060.0 µs, the PHY began the
frame at 1,110.0 µs, and the port's receive domain left reset only at 1,113.5 µs. The frame was therefore in flight
when the port came back, and the bridge rightly dropped it without counting it, since reception restarts at the next
frame start. The scoreboard allowed a loss after a stopped PHY clock only for frames that ended within 60 µs of the
clock's return, and this frame ended at 1,120.6 µs. For a soft reset of the same domain the scoreboard already treats
every frame that began before the release as in flight. We applied the same rule after a stopped PHY clock, using
the measured release (03d2a38), and checked the same log again. The run then passes with no other change.

| | before | after |
|---|---|---|
| frames of b2 missing outside a loss window | 1 | 0 |
| long_train result | 1 error | pass |

## What failed or was not reached

- long_min64 did not reach its 20 ms. It passes at 14 ms, which was the longest that could be planned to finish once
  the speed was known. A run of the full 20 ms, started when the 10 ms runs were past half way, reached 12.0 ms in
  92 minutes and was stopped, because it could not end before the release. Its 12 samples of DROPPED up to 11 ms all
  read 0, and its trace wrote 11.905 M records/s over 10 ms, but it has no final counters and no scoreboard result.
  At the 6 to 8 minutes per simulated millisecond of the `-O3` build on this machine, the full 20 ms take about 2.5 to
  3 hours with the checks.
- Each line-rate case sends one way through the two boards, so long_min64 covers the uplink of board A and the
  downlink of board B at 64 bytes, and long_trunk65 the same at 65 bytes. Only long_max1522 carries traffic both ways.
  The uplink of board B and the downlink of board A were not run at 64 bytes.
- long_trunk65 sends to backhaul ports on board B. With eight fronthaul destinations, 65-byte frames need a downlink
  reserve of 15 pages, which does not fit beside the others (specification, Downlink), so the far side was not run as
  fronthaul at this load.
- In long_max1522 the fronthaul ports start 1.5 µs apart and drift by at most 200 ppm against each other, so their
  frames never waited more than 7 cycles behind another port's frame. The worst delay, 580 cycles, is far from the 910
  that bound8 reaches.
- The trace ring never wrapped. The history figure is the ring size over the measured rate, not an observed wrap,
  which would need 88 ms of traffic.
- The recovery after a stopped PHY clock is measured to the next frame at the core, so it includes the wait for that
  frame. Ports a6 and b2 sent 64 to 1500-byte frames at 30% of the line rate, one every 2 to 40 µs, and the next
  frame came 12 and 33 µs after the receive domain left reset.
- long_train is the only run at the image's marker period, and it ran on the `-Os` build. The other runs train at
  128 blocks, as every other case does.
- The figures of long_train come from the scoreboard as fixed after the run. The fix loosens the loss window after a
  stopped PHY clock, so it applies to every case with a PHY clock stop. short was run again on a standard build of
  the final tree and passes (270 s); r4 was not run again.
- `make tb-long` as committed, with both `-O3` builds and all four full lengths in one go, was not run from a clean
  checkout. Its parts were run as described above.
