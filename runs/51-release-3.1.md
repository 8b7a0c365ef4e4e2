# Run 51: release 3.1, three repairs of release 3.0 and a new layout

Release 3.1 is the RTL of 13443e1: release 3.0 (63ef8ba) with the cap index of the queue manager, the forced idle
slot of the scheduler and the clear handshake of the crossing FIFO repaired. The floorplan and constraints are those
of release 3.0. `make full` ran from `git clone` of 13443e1 into an empty folder, on this machine (15 cores, 47 GB),
from 22:38 to 01:15, the seeds from about 22:46 to 00:46 (seed 4), 00:55 (1), 01:11 (3) and 01:15 (2),
so the slowest ended about 8,900 s after its start against the stop at 10,800 s. It ran beside testbench runs and a CI dry run (load 10 to 33).

## Causes and fixes

CAP_q (0x010 + 4q) was decoded with address bits 4:2, which are q XOR 4 at those offsets, on write and on read. The
cap index now subtracts 4 from them, as QUEUE_q does (7d7914c).

The scheduler forced an idle slot when `since_idle` reached 1,022, on the premise that the forced slot is two cycles
ahead of the decision. That holds for the first slot of a commit. For an open frame the slot left idle is four
cycles ahead, so the idle word left 1,026 cycles after the one before and midhaul words at 1,024 and 1,025. The
open-frame placement now decides from 1,020 on, and a commit leaves idle the first free slot among t + 2 to t + 4
that lies 1,024 or more cycles after the last idle word. An assertion checks every kind 3 word (cf17460).

The crossing FIFO cleared the Gray pointer of the side in reset asynchronously as it raised its clear request. The
far side samples pointer and request through separate synchronizers, so it could see the pointer move before it
had blocked. The side in reset now holds its pointer and clears it synchronously once it sees the far side's
acknowledge, and its request falls a cycle later (8799b3e). That tree still cleared both pointers asynchronously
while both sides were in reset, through the OR of the two resets. Its routed seed 1 gave 208 crossing misses, every
one a reset pin of a pointer flop fed from the other side's reset outside a synchronizer, so the pointers lost their
reset altogether; the handshake after every reset, power-up included, clears both (13443e1).

## The tests that fail before

| Test | Release 3.0 | Release 3.1 |
|---|---|---|
| qm_cap (CAP_2 = 2, CAP_4 = 0, caps set back to 0x300 at 385 µs) | 25 errors: port 0 drops 20 frames, port 4 none with BUFFER_FULL, frames of ports 2 and 4 leave before the caps are restored, ports 0 and 6 after | pass, STATUS shows 40 words held at port 2 and 480 at port 4, 20 BUFFER_FULL drops on port 4 |
| mh_idle_stream (five crossings of the 1,024-cycle limit inside streaming 1522-byte frames) | 12 errors: midhaul words 1,024 cycles after the last idle word at slots 18,878, 19,906, 20,932, 21,958 and 22,987; idle slots at 1,026 to 1,029 | pass, FORCED_IDLE 5, equal to the model, all inside open frames |
| `make unit-scheduler` with the midhaul word check | 172 errors (midhaul words at 1,024 and 1,025) | pass |
| `make unit-fifo`, six runs | 5 of 6 fail: 18 misses in the writer-faster run, all write resets 1.15 to 1.95 ns before a read edge, for example `popped serial 2437 of epoch 43 after serial 2452`; the run with the pointer nets 0.5 ns slower passes | 6 of 6 pass, 0 misses |

```
MISS 114078.150 ns write reset, empty, 1.15 ns before a read edge: popped serial 2437 of epoch 43 after serial 2452 (twice or out of order)
a: midhaul word in slot 18878, 1024 cycles after the last idle word
a: slot 19908 left idle inside the kind 3 frame of cycles 19905-19965, 1026 cycles after the idle word before
```

The cell bench also ran 320 more settings (40 seeds, eight clock and skew settings) and 16 of depth 4 on the
handshake of 8799b3e, all passing, and its six runs and the planted copy on 13443e1.

## Layout

The four seeds of 13443e1, against the four seeds of release 3.0 (run 49) and of 8799b3e, the first handshake
repair, routed the same way from 20:13:

| Figure | Release 3.0 (run 49) | 8799b3e, seeds 1 to 4 | 13443e1, seeds 1 to 4 |
|---|---|---|---|
| core_clk (MHz, target 39.06) | 48.94 to 50.74 | 50.22 to 51.55 | 46.55 to 48.80 |
| lowest RGMII receive clock (125) | 162.42 to 187.27 | 164.37 to 174.37 | 157.26 to 175.41 |
| rgmii_tx_clk (125) | 170.56 to 191.75 | 142.33 to 160.49 | 164.23 to 174.86 |
| trunk_tx_clk, trunk_rx_clk (85.73) | 123.11 to 143.53, 115.46 to 131.35 | 109.99 to 118.67, 123.89 to 131.46 | 120.63 to 133.62, 120.89 to 136.48 |
| hram_clk, hram_clk90 (100) | 112.88 to 129.20, 246.67 to 251.13 | 105.72 to 127.29, 246.67 to 251.13 | 111.05 to 129.68, 246.67 to 251.13 |
| usb_clk (60) | 102.94 to 107.93 | 89.97 to 101.70 | 100.67 to 103.63 |
| hold violations | 0 | 0 | 0 |
| router1 (s) | 7,754 to 7,918 | 6,735 to 7,421 | 6,280 to 7,783 |
| LUTs after packing, FF, EBR | 77,819, 39,264, 148 | 78,080, 39,312, 148 | 77,859, 39,312, 148 |
| crossings, capture pins, misses | 121, 4,253, 0 | 142, 4,461, 208 | 121, 4,253, 0 |

```
pnr summary: routed, 0 clock problems, 0 hold violations
core_clk                        48.80 MHz  target   39.06  PASS  (routed)
4253 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 121 rows, 0 misses
io timing: 0 of 10 windows of the design as built do not close
```

Every one of the 208 misses of 8799b3e is a reset pin of a FIFO pointer flop driven from the far clock:

```
MISS reset pin of u_trace.u_commands.wr_gray_TRELLIS_FF_Q driven from posedge hram_clk outside a synchronizer
```

On 13443e1 the crossing check ran with the payload rule of run 50 on routed seed 1: every payload pin is held by a
crossing FIFO or a handshake, the worst payloads 6.85 ns against 25.60 (trunk receive FIFO to the core) and 9.17
against 11.67 (register stage to the trunk receive link side). The crossing table and the check's good excerpt are
written from this seed. The bitstream of seed 1 packs (1.79 MB), and the placement picture is committed. The core
reset loads 22,903 flops (23,087 in release 3.0).

`make io-timing` on seed 1: 0 of 10 windows open. The USB half-clock path leaves 1.16 ns, from the host bridge
routed alone on 13443e1 (5.46 ns), against 2.13 ns on the run of release 2.0.

Utilization of seed 1 by unit (`make utilization`): client ports 17,915 LUTs, trunk receive 16,704, queue manager
10,872, RGMII bridges 8,326, uplink 8,222, LVDS receive 2,750, and 4,152 cells without a unit's name; 77,859 in all.

Units alone, a third above their clock: uplink 72.43 MHz and 8,302 LUT-equivalents (LUT4 + 2 CCU2C + 2 DPR16X4;
66.64 and 8,267 in release 3.0), queue manager 55.67 MHz and 10,272 (56.91 and 10,263), LVDS receive 164.58 MHz link
and 170.65 core, transmit 157.51 and 209.78, RGMII bridge 197.67 receive and 181.09 transmit against 166, host bridge
usb 91.56 against 80. The core clock of the whole device lost about 2 MHz against release 3.0 on every seed while
the units alone did not, which points at placement rather than logic depth; it was not analysed further.

## Testbench

On the RTL of 13443e1 (one build): qm_cap, mh_idle_stream, reset_core, reset_domains, first_cycle, first_cycle_rx, short, r9, r4, slip, marker_fault, usb_timeout and mh_forced_idle, 13 of 13 pass. On the RTL of 8799b3e, which differs only in the reset of the
crossing FIFO pointers, the list of release 3.0 (75 entries): 75 of 75 pass, up to six side by side, and `run_tb.py score` with the scoreboard of 823c124 (which adds the checks of qm_cap) scores its 69 single cases again, 69 pass. The four-state run on 13443e1: 87 output
pins and pad enables, 491,481 samples, none unknown after their domains' release.

The first cycles after a release, from reset_core, reset_domains, first_cycle and first_cycle_rx, moved by one to
four cycles of the released side, because the side that was reset now drops its request a cycle after its clear.
The same cases on the RTL of release 3.0, run on this machine for comparison:

| Side watched | Release 3.0 | 3.1 |
|---|---|---|
| core side of the 24 crossings, handshake end | 6 or 7 | 7 or 8 |
| rgmii_tx read sides | 13 | 16 |
| trunk_tx read side | 11 | 13 |
| trunk_rx write side | 12 | 12 or 14 |
| usb command write side and response read side | 9 | 10 |
| rgmii_rx write side, hram read sides | 13, 12 | 13, 12 |

## Planted faults

Row 25 (IDLE_DUE one later) is removed with its line. Of the new rows, 26 (IDLE_LIMIT one later) is caught by the
scheduler bench, 28 (address bit 5 in the cap index) is proved equivalent by `scripts/mutant_equiv.py`, and 27, which
moves the threshold of slot t + 4 that is read only while `idle_due` holds, survives; the tool leaves 2 cells
unproven, so it is listed as survived.

## CI

From a clean clone of 823c124 with an empty HOME, at nice 10 beside the routing and testbench runs (load 18 to 33):
passed in 33 minutes 39 seconds, 17 planted rows caught, the crossing FIFO and the other bench copies rejected.
From a clean clone of e58c6dd, whose good excerpt of the crossing check is written from routed seed 1, with an empty
HOME beside the last two routing seeds: passed in 17 minutes 26 seconds, 17 planted rows caught. Later commits change
documents and this record only.

## Not run

`make release` as one target, the full-length runs, the trace comparison, line coverage and the netlist smoke test
were not run on release 3.1. The repairs touch the cap decode, the kind 3 slot choice near the idle limit and the
reset of the crossing pointers, and none of the full-length runs forces an idle slot or writes a cap.
