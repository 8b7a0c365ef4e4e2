# Run 13: RGMII transmit gap logic, trunk transmit words lost, HyperRAM bursts

## RGMII transmit out of context

`make ooc-rgmii` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer static`, both 125 MHz
clocks at 166 MHz and the core clock at 52 MHz), then the same netlist with `--seed 1`, `--seed 2` and `--seed 3`
side by side. The make target passes no seed, and its figure differs from `--seed 1`.

The worst transmit path started at the head of the four-word queue, compared its lane 0 with the start and
terminate characters, and went through the gap count and the idle-lane skip into `slot_ready`, seven LUT levels:

```
Info:   clk-to-q  0.46  0.46 Source u_tx.queue[0]_TRELLIS_FF_Q_6.Q
...
Info:      setup  0.00  5.45 Source u_tx.gap_full_next_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 1.92 ns logic, 3.53 ns routing
```

We made two changes:

- The bridge decodes lane 0 on the core side and sends a start flag and an idle flag through the FIFO with the word
  (38 bits instead of 36). The queue keeps both flags, so the idle-lane skip reads a flop (commit 0013640).
- Every empty queue entry loads the FIFO output, and a pop moves each held word down, so the data select is one LUT
  behind the pop (commit 680baab). After the first change the queue's load path was the worst on seed 1.

| rgmii_tx, MHz (target 166) | default | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| 1bb25ec, before | 183.49 | 179.89 | 186.39 | 201.41 |
| 0013640, flags through the FIFO | 208.16 | 193.01 | 205.04 | 203.09 |
| 680baab, queue select | 206.53 | 224.27 | 226.91 | 212.36 |

On 680baab the receive clock reached 197.04, 200.72, 209.69 and 187.23 MHz and the core clock 111.73 MHz or more
(166 and 52 needed). The bridge is 872 LUT4, 38 CCU2C, 27 DPR16X4 and 700 FF, against 861, 34, 26 and 696 before.
The worst transmit paths are now the FIFO's empty compare into the queue fill (default seed, 4.84 ns) and the head
word's decode into the word register (seed 3, 4.71 ns).

The pins were compared cycle by cycle against the bridge of 1bb25ec in a Verilator bench that was not kept: both
bridges took the same 20,000 frames of 60 to 1,519 bytes from a core clock with stalls, with six transmit resets,
over 6.7 M transmit clocks. No clock differed. The same bench with the gap count raised by one (`GAP_SKIP` 11)
reported a difference at the first short gap. The two-board cases below also check the gap and preamble at every
PHY.

## Trunk transmit words lost

WORDS_LOST of the transmit bridge read 32 on both boards after every clean reset (run 04). The uplink offers a
word in every cycle from its first cycle out of reset, while the crossing FIFO refuses words until the link side has
left its start-up reset and the reset handshake is done. Those 32 words were idle. The bridge now counts an idle word
only once the FIFO has completed its first reset after a core side reset, and counts a data word always (commit
0013640). The scoreboard requires 0 on every board that the case does not reset in its trunk_tx domain.
reset_domains still requires 100 or more on board A, whose trunk_tx reset falls in mid-traffic.

The scoreboard was run on a copy of the short run's log with board A's WORDS_LOST changed from 0 to 32:

```
a: the trunk transmit bridge counted 32 words lost without a trunk_tx reset
```

## HyperRAM bursts

`make unit-hram` builds `tests/unit/fap_hyperram_burst_tb.sv` with the controller, its pad cells, the ECP5
primitive models and the HyperRAM model, and measures CS# at the pin. It takes about 15 s, most of it the Verilator
build.

| Burst | Specification | Measured |
|---|---|---|
| 16-record write, CS# low | 83 | 83, 83 |
| CS# high between back-to-back writes | at least 5 | 5 |
| 16-record read, CS# low | 85 | 85 |
| 16-record read with no word returned, CS# low | 112 | 112 |

Every record read back matched, the padded read returned 16 zero records with one read fault, and the model reported
no timing error. The figures in the specification stand. The second run of the target expects 84 for the write and
fails as it must:

```
MISS write burst held CS# low for 83 clocks, expected 84
FAIL
```

A copy of the controller with its output tail lengthened by one clock (`TAIL` 5) gave 84 clocks for each write and
failed the bench with the specification's figures.

## Two-board testbench

`python3 scripts/run_tb.py build --jobs 2`, then `run short reset_core reset_domains` with at most two cases side by
side, once on commit 0013640 and again on a fresh build of 680baab. Every case passed on both.

```
PASS short (315 s)
PASS reset_core (889 s)
PASS reset_domains (1571 s)
```

| WORDS_LOST, board A / board B | short | reset_core | reset_domains |
|---|---|---|---|
| 1bb25ec and earlier | 32 / 32 | not checked | 100 or more / not checked |
| 0013640 | 0 / 0 | 0 / 0 | 947 / 0 |
| 680baab | 0 / 0 | 0 / 0 | 947 / 0 |

reset_core resets the core of each board alone, so the count also stays at 0 through the FIFO handshake that follows
a core reset. The 947 words of reset_domains are the 781 core cycles of its 20 µs trunk_tx reset and the link side's
start-up after it. `make unit-rgmii` passed on 680baab (PASS with and without resets).

Not run on these commits: the other 18 testbench cases, synthesis and packing of the whole device, place and route,
and the planted faults.
