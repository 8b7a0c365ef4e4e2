# Run 19: clock gates, testbench and out-of-context timing

Tree: branch `gates`, RTL of commit 5511866 (19 gates: eight client port receives, eight client transmitters, the
queue manager, both sides of trace capture). One Verilator build with the gate watches bound into every gated unit,
then `python3 scripts/run_tb.py run short r9 trace reset_domains gates --jobs 2 --parallel 2` and the batches below,
rebuilt from the same RTL and testbench. The machine was shared with other jobs (load average about 25 on 15
cores), so the wall times below are about twice those of run 10.

```
PASS short (508 s)
PASS r9 (1181 s)
PASS trace (2188 s)
PASS reset_domains (2232 s)
PASS gates (545 s)
5 passed, 0 failed
```

A second batch on the same build, `run r5 reset_core ecc r1 --parallel 2`:

```
PASS r5 (799 s)
PASS reset_core (947 s)
PASS ecc (837 s)
PASS r1 (225 s)
4 passed, 0 failed
```

A third batch, `run downlink bunching --parallel 2`, for the client transmitters:

```
PASS downlink (664 s)
PASS bunching (439 s)
2 passed, 0 failed
```

A fourth batch, `run r8 bound8 r2 --parallel 2`:

```
PASS r8 (409 s)
PASS bound8 (362 s)
PASS r2 (248 s)
3 passed, 0 failed
```

A fifth batch, `run r3_512 r3_1522 bursty --parallel 2`:

```
PASS r3_512 (464 s)
PASS r3_1522 (445 s)
PASS bursty (345 s)
3 passed, 0 failed
```

No gate watch reported an error in any of these cases. The watches count the core cycles from the
traffic start in which each gate was closed (HyperRAM cycles for the record side):

| Case | Gate | Closed |
|---|---|---|
| r9 | queue manager, board A | 18,464 of 37,467 |
| r9 | client transmit 0 to 3, board B | 22,344 to 22,457 of 37,471 |
| trace | queue manager, board A | 66,280 of 74,608 |
| trace | trace records, board A | 154,776 of 190,996 |
| gates | client port receive a5, a6, a7 | 1,776, 3,012 and 2,359 of 22,050 |
| gates | queue manager, boards A and B | 19,256 of 22,050 and 19,882 of 22,052 |

In the gates case, from the traffic start at 120.0 us:

- a7 was stopped from the start and counted all 8 of its frames in DISABLED. Its gate opened at 180.39 us, in the
  cycle after the enable write reached the port (the write's answer is logged at 180.64 us), and its first frame
  after that started on the wire at 183.00 us and was delivered.
- a5's disable write was answered at 217.60 us, 6.6 us into its last 1522-byte frame. That frame left at the cycle
  the reference model predicts, and the gate closed at 224.93 us, after the frame had left the ingress buffer. It
  opened again at 270.40 us with the enable write and the next five frames were delivered.
- a6 was disabled at 240.64 us in mid-frame. Its gate closed at 243.26 us, 11 frames were counted as DISABLED while
  it was off, and it opened again at 320.37 us.

## Planted fault

To show that the watch catches a flop that misses its enable, a copy of the tree had the `clock_on` term taken off
the packing block of `fap_client_rx` (`end else if (clock_on) begin` back to `end else begin`). Its gates run failed
within the configuration phase, before any traffic, on every client port of both boards:

```
FAIL gates (300 s)
    51 errors in 300 s
    the simulation did not finish
    testbench: gate a client0: state changed while the clock gate was closed
    testbench: gate a client1: state changed while the clock gate was closed
    ...
    testbench: gate b client7: state changed while the clock gate was closed
```

The run was given a wall-clock limit of 300 s, so it also reports that the simulation did not finish. The flop that
moved is `final_last`, which follows the byte count of every idle word. A missing enable on a flop that only moves
with frames is caught only once frames reach a stopped port, as ports a5, a6 and a7 of the gates case do.

The silicon lint was shown to fail in the same way: with `enable_latched` misspelt inside the `FAP_SILICON` branch
of `fap_clock_gate`, `make lint` passed and `make lint-silicon` stopped with "Can't find definition of variable:
'enable_latch'".

## Out of context

`make ooc-client`, `make ooc-qm`, `make ooc-trunk` and the trace alone (`make build/host/ooc/fap_trace.log`) on
commit 5511866, against the same targets on the tree before the gates (1bb25ec). Seed 1 is the committed seed of
each target; seeds 2 and 3 were run by hand with the same options.

| Unit | Clock (target) | Before, seeds 1, 2, 3 | Gated, seeds 1, 2, 3 | LUT4 before, after | FF before, after |
|---|---|---|---|---|---|
| client port receive | core (52) | 84.66, 83.04, 79.05 | 76.76, 82.74, 77.26 | 1,519, 1,527 | 825, 825 |
| queue manager | core (52) | 72.79, 73.53, 72.84 | 75.61, 74.65, 75.38 | 4,695, 4,719 | 2,931, 2,931 |
| trunk receive with client transmitters | core (52) | 59.76, 62.12, 60.38 | 57.65, 61.82, 59.06 | 10,241, 10,201 | 8,279, 8,263 |
| trace | core (52), hram (133) | 87.01, 145.20 | 82.21, 153.26 | | |

All figures are in MHz and every run meets its target. The seed-1 figures before the gates equal those of run 12.

## Where the enable costs time

The client port receive's worst path is the same before and after on seeds 1 and 3: the frame's reception-time
and FCS checks decide `cmpl_good`, which is the clock enable of the buffer pointers (`commit_ptr`). With the gate,
`clock_on` joins that enable, which costs one more LUT on the path at most, 12.65 against 12.94 ns on seed 3 and up
to 13.03 ns on seed 1, against 19.23 ns at the target. The mean over the three seeds is 4% lower (78.9 against 82.3
MHz). The queue manager gained about 3% on every seed and the trace's HyperRAM side 6% on one seed, which is
placement variation rather than an effect of the gate. The trunk receive unit, whose margin is the smallest, lost
2.1, 0.3 and 1.3 MHz on the three seeds (2% on the mean). Its worst path runs from the downlink buffer's read port
through the ECC correction into a transmitter's word register before and after, and the transmitter's enable
(`clock_on && word_load`) is logically `word_load`, because `word_load` is one of the terms of `clock_on`.

Not run here: the whole-device synthesis, place and route (`make full`), the cases accept, r4 and slip, and the
four-state run. The silicon timing of the gate enables (latch setup before the rising clock edge) is not analysed,
because the prototype has no gated clock.

## Midhaul state

The midhaul change added 25 flops on the queue manager's gated clock that no watch named: the second head buffer
bank (`spare_buffer`), `head_bank`, `next_ready`, `next_error`, `next_second`, the thirteen `mh_*` read-out
registers, `young`, `commit_first`, `commit_midhaul`, `pf_next`, `pf_link_next`, `out_bank` and `midhaul_cells`.
They are now in the queue manager's watch, so a change of any of them, or a memory enable, with the gate closed
fails the case. `queue_midhaul`, `queue_idle` and `backhaul_floor` are clocked by `clk` on purpose, so that a
stopped queue takes its port's class and reports itself idle, and they stay out of the watch.

`make gate-watch-check` now lists the flops on the gated clocks of the four gated units and fails on any that no
bind names. On the watches of e8e80c2 it reported exactly the 25 above:

```
fap_queue_manager: 25 of 123 gated flops not watched: commit_first, commit_midhaul, head_bank, mh_assigned, ...
fap_client_rx: 23 gated flops in 5 blocks, all watched
```

The runs below used the RTL of e8e80c2 with the new watch, built with `--jobs 2` and then `--jobs 1` on a machine
loaded to about 17.

| Run | Result | Queue manager gate, board A |
|---|---|---|
| gates | pass, 0 errors (381 s after a 14-minute build) | closed 19,549 of 22,430 cycles, reopened at 130.83 µs |
| mh_bound_65x4 | fail, 22 errors, none from a gate watch | closed 11,091 of 27,041 cycles |
| `make gates-planted` (mh_bound_65x4 with `young` clocked without `clock_on`) | rejected: 25 errors, 3 from the queue manager's watch | closed 11,091 of 27,041 cycles |

The gates case sets no port to midhaul, so the midhaul flops do not move in it. mh_bound_65x4 runs four midhaul
ports and was run for that reason. Its 22 errors are the reference model's, in cycles 4,274 to 4,308 of board A
(`commit of no port, the heads of cycle 4273 (valid 20, gap 0) give port 5`). e8e80c2 defers a young midhaul head
while slot t+2 is fronthaul, and the scheduler model does not have that rule yet, so the case fails on e8e80c2
with or without the watch.

In the planted copy the yield flag falls while the gate is closed, once per queue, 25.6 ns apart:

```
ERROR 520843.916 gate a queue: state changed while the clock gate was closed
ERROR 520869.513 gate a queue: state changed while the clock gate was closed
ERROR 520895.110 gate a queue: state changed while the clock gate was closed
```

Such a fault shows only where a flop's input moves while the unit is stopped. `young` follows the age of the last
midhaul head, which is below MIDHAUL_YIELD when mh_bound_65x4's last 65-byte frames leave. A missing enable on a flop
whose input is quiet while the gate is closed, for example the `mh_*` registers, is not seen by the watch.

Not run with the new watch: the other midhaul cases and the rest of `make tb-all`.
