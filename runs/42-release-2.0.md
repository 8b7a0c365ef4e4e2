# Run 42: release 2.0

The release RTL is commit 530cdeb, the midhaul class with the read-in, hold and deferral fixes of run 37, the
HyperRAM second sweep, and the trace unit's ring size as a parameter. Every later commit changes only the testbench,
scripts, checks and documents, and `git diff 530cdeb` over `rtl/`, `constraints/` and `flow/` is empty for every
tree named below. The runs shared the machine (15 cores) with each other at a load of 9 to 21, so their wall times
are those of a loaded machine.

| Step | Tree | How |
|---|---|---|
| place and route, bitstream, placement picture, crossings | 530cdeb | `make full` from a clean clone, then `make crossings SEED=n` for seeds 2 to 4 |
| units alone | 530cdeb | `make -k -j3 ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host` in the same clone |
| I/O timing budgets | 530cdeb | `make io-timing` in the same clone, on the routed log of seed 1 |
| full-length runs of release 1.0 | 530cdeb | `make tb-long` from a clean clone |
| long_midhaul | d640854 | `make long-build-128 long-run-long_midhaul` from a clean clone |
| CI checks, coverage list, trace comparison, netlist smoke test, four-state run | d640854 | `make release RELEASE_STEPS="test tb-coverage tb-trace-compare netlist-smoke four-state"` from a clean clone |
| planted netlist | eecfce5 | `make netlist-smoke-planted` from a clean clone, after the fix below |

`make release` was not run as one target on this RTL. Its longest steps (the routed seeds at 91% of the LUTs and
the list of 58 entries) do not fit beside each other and a second routing in the time we had, so the steps were run
as above, each from a clean clone, and the list ran once, on the coverage build.

## Place and route

`make full` on seeds 1 to 4 side by side, from 06:09. Placement took about 25 minutes and router1 6,258 to 6,339 s
a seed, all four within the flow's three-hour stop.

```
Info: Router1 time 6314.21s      (seed 1)
pnr summary: routed, 0 clock problems, 0 hold violations      (each seed)
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, lowest |
|---|---|---|---|---|---|---|
| core_clk | 39.06 | 47.92 | 48.52 | 50.50 | 48.12 | 49.90 |
| rgmii_tx_clk | 125 | 167.90 | 160.93 | 160.85 | 162.42 | 157.23 |
| rgmii_rxc[0] to [7], lowest | 125 | 174.16 | 165.29 | 166.67 | 162.26 | 158.03 |
| trunk_tx_clk | 85.73 | 140.86 | 127.37 | 128.90 | 128.47 | 137.32 |
| trunk_rx_clk | 85.73 | 133.73 | 127.89 | 120.19 | 112.25 | 102.80 |
| hram_clk | 100 | 126.18 | 117.00 | 112.71 | 124.22 | 109.23 |
| hram_clk90 | 100 | 251.13 | 251.13 | 251.13 | 251.13 | 196.08 |
| usb_clk | 60 | 100.05 | 98.37 | 102.82 | 103.23 | 95.26 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 |

Every clock of the specification is present with its target on every seed, and the committed seed (1) and the
three others meet all of them. The core clock keeps 23% to 29% above its target. The bitstream of seed 1 packs
(`ecppack --compress`, 1.77 MB). hram_clk90 is the same on every seed because its one flop is bound next to the CK
pad (run 37).

| Resource | Used | Of | Release 1.0 |
|---|---|---|---|
| LUT (TRELLIS_COMB) | 76,207 | 83,640 (91%) | 70,403 (84%) |
| Flip-flop | 38,824 | 83,640 (46%) | 37,702 |
| DP16KD | 147 | 208 (70%) | 147 |
| Distributed RAM write ports (TRELLIS_RAMW) | 786 | 10,455 | |
| DCCA | 16 | 56 | 16 |

## Units alone

Seed 1 of each target, `--placer static`, a third above each clock. LUT-equivalents count LUT4 + 2 CCU2C + 2 DPR16X4.

| Unit | LUT-equivalents | Release 1.0 | FF | EBR | Fmax, MHz (target) | Estimate |
|---|---|---|---|---|---|---|
| Uplink: read mux, calendar, hold line, scheduler, trunk output | 7,799 | 6,410 | 3,128 | 10 | 57.84 (52) | 5,500 |
| Queue manager | 9,621 | 7,166 | 3,271 | 36 | 55.38 (52) | 2,500 |
| Client port receive, each of 8 | 2,275 | 2,294 | 897 | 9 | 65.29 (52) | 2,200 with the transmitter |
| Trunk receive, downlink, client transmitters | 15,616 | 14,967 | 10,919 | 23 | 59.81 (52) | 5,000 |
| RGMII bridge, each of 8 | 1,033 | 1,033 | 719 | 0 | receive 174.76, transmit 213.49 (166), core 109.46 (52) | 600 |
| LVDS receive | 2,603 | 2,591 | 3,506 | 0 | link 171.23 (114), core 151.75 (52) | 2,100 |
| LVDS transmit | 1,197 | 1,181 | 857 | 0 | link 145.62 (114), core 171.32 (52) | 2,100 |
| Trace and HyperRAM controller | 2,050 LUT4 and DPR16X4 | 2,013 | 1,986 | 6 | trace core 81.94 (52), hram 149.21 (133); controller 169.20 (133) | 3,000 |
| Register decoder, host bridge, MDIO master, clock monitor, clocks | 2,770 LUT4 and DPR16X4 | 2,771 | 1,289 | 0 | decoder 91.59, host bridge 166.64 and usb 111.26 (80), MDIO 188.29, clock monitor 128.44 (52) | 2,000 |

Every unit meets a third above its clock. The midhaul class added 1,389 LUT-equivalents to the uplink, 2,455 to the
queue manager and 649 to the trunk receive unit, 4,493 in all, against 5,804 more LUTs in the packed device. The queue manager keeps the least margin, 6.5% over its
out-of-context target; its critical path and the uplink's (13.3 ns of routing in the read mux) are routing.

## Clock crossings

`make crossings` on each seed: 4,253 capture pins fed from another clock, 18 of them from input pads, in 121 rows,
no miss on any seed. The table of seed 1 is `doc/crossing_table.rst`. The worst of each kind against its bound, ns:

| Kind | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound | Where |
|---|---|---|---|---|---|---|
| gray, skew | 1.01 | 0.73 | 1.08 | 0.93 | 8.00 | RGMII FIFO pointers |
| level, delay | 1.82 | 1.84 | 1.60 | 2.11 | 8.00 | RGMII FIFO clear handshake |
| payload, delay | 8.93 | 8.61 | 8.54 | 8.67 | 11.67 | register crossing of the trunk receive unit |
| phase, delay | 1.06 | 0.99 | 0.89 | 1.05 | 7.50 | HyperRAM CK enable |

The one crossing that changed is the status snapshot of the trace unit, which grew from 44 to 45 bits with the
second sweep's flag. It crosses as before, as a request and acknowledge pair with its payload (1.68 ns against
25.60 on seed 1).

## I/O timing

`make io-timing` with the routed log of seed 1, the probe route and the host bridge routed alone:

```
HyperRAM read calibration: taps 0 to 127 cover 3.20 of the 5.0 ns byte; a window of 84 taps gives no run of 16 in the first sweep at 19 of 200 round-trip positions (9.5%)
  the second sweep, CK delayed 24 taps, finds one at 19 of them, the shortest 21 taps
  0 of 200 round-trip positions left without a window of 16 taps, the shortest window 16 taps: every position calibrates
  HyperRAM write, CK delayed 24 taps by the second sweep     setup   1.57  hold   0.37  closes, as built
  HyperRAM read after the second sweep, 21-tap window        setup   0.15  hold   0.15  closes
io timing: 0 of 10 windows of the design as built do not close
```

The RGMII receive (0.09 ns setup, 0.08 ns hold) and USB (0.83 ns worst) windows keep the figures of release 1.0 on
this routed log.

## Testbench list

The list `all` has 58 entries: the 41 of release 1.0, the 16 midhaul cases and trace_wrap, which builds with a ring
of 512 records in a folder of its own. It ran once, on the line coverage build of `make tb-coverage` (eight side by
side, `--wall-limit 14400`), from 07:12. 57 of 58 entries passed there, the acceptance
pairs with 0 differences. cov_registers failed on its register sweep, which still expected the new midhaul registers
(uplink 0x080 and 0x090 to 0x0BC, queue manager 0x078 to 0x084, trunk receive 0x008 and 0x130 to 0x138) to be
refused:

```
testbench: access a sweep_a_uplink_unknown080: status 00, expected 01
testbench: access a sweep_a_qm_unknown078: status 00, expected 01
testbench: access a sweep_a_trunk_rx_unknown130: status 00, expected 01
```

The sweep now reads and checks them as the register documents give them (b18b204), and cov_registers then passed
(0 errors in 545 s) on a rebuild of the same coverage build from the same sources. The coverage report refuses data
older than its build, so the coverage figure is the one taken before that rebuild, which includes the failing run's
data: 4,898 of 5,002 RTL lines, 97.9%, every uncovered block with its cause (55 lines no case, 20 elaboration, 15
testbench limit, 10 unreachable, 4 tool). The report first failed on nine blocks whose causes had been listed at the
lines of release 1.0; the cause table now follows the moved lines (b18b204).

Every entry of release 1.0 gives the figures of release 1.0 on this RTL:

| Figure | Value | Case |
|---|---|---|
| Fronthaul egress cycles, backhaul idle against saturated | equal on both boards, and equal to the reference model (accept and mh_accept, 0 differences) | accept |
| Backhaul frames in the saturated run | 4,000 (board A), 1,200 (board B), none dropped | accept |
| Worst fronthaul delay against the bound, cycles | 910 against 911.55 (bound8), 906 (bunching), 570 against 721.31 and 254 against 626.19 (accept) | |
| Backhaul without drops, bursty eCPRI | 1,306 backhaul frames, none dropped | bursty |
| Long backhaul frames under staggered fronthaul | 9 of 10 1000-byte frames dropped as unplaceable (r3_512), 8 of 8 (r3_1522); no other port dropped | r3_512, r3_1522 |

The midhaul cases, with the worst midhaul delay of board A against the design worst case W_MH and the target for
the clients of each case:

| Case | Midhaul frames (A) | Worst delay | W_MH | Target | Yields | Forced idle | Cuts |
|---|---|---|---|---|---|---|---|
| mh_accept (saturated) | 180 | 660 | 1,740.5 | 1,890.3 | 40 (14 on board B) | 0 | 20 |
| mh_bound_1522 | 112 | 823 | 1,740.5 | 1,890.3 | 5 | 0 | 112 |
| mh_bound_512 | 132 | 730 | 1,740.5 | 1,890.3 | 4 | 0 | 116 |
| mh_bound_65 | 120 | 671 | 1,740.5 | 1,890.3 | 3 | 0 | 768 |
| mh_bound_65x4 | 2,400 | 64 | 1,956.1 | 2,244.2 | 0 | 0 | 0 |
| m3_yield | 700 | 131 | 1,632.7 | 1,713.4 | 73 | 0 | 23 |
| mh_forced_idle | 1,200 | 413 | 1,956.1 | 2,244.2 | 0 | 1 | 264 |
| mh_late | 48 | 854 | 1,740.5 | 1,890.3 | 0 | 0 | 12 |
| mh_class | 33 | 780 | 1,848.3 | 2,067.2 | 0 | 0 | 15 |
| mh_receive | 34 | 663 | 1,740.5 | 1,890.3 | 0 | 0 | 8 |
| mh_reset_open | 69 | 738 | 1,165.9 | 1,283.0 | 0 | 0 | 5 |
| mh_reset_suspended | 68 | 686 | 1,165.9 | 1,283.0 | 0 | 0 | 26 |
| mh_pull | 80 | 639 | 1,165.9 | 1,283.0 | 0 | 0 | 3 |
| mh_guard | 30 | 620 | 792.2 | 853.1 | 0 | 0 | 0 |
| mh_smoke | 80 | 684 | 1,404.1 | 1,534.8 | 0 (23 on board B) | 0 | 13 |
| first_cycle_mh | 9 | 588 | 3,122.6 | 3,348.7 | 0 | 0 | 0 |

The fixed path of the derivation, from the event logs of mh_smoke and mh_bound_65 of this run
(`make tb-fixed-path`), is 18 cycles on both boards against 20. trace_wrap passes with the figures of run 40.

## Full-length runs

`make tb-long` from a clean clone of 530cdeb, four runs side by side from 06:09, and long_midhaul from a clean clone
of d640854 (same RTL) from 07:12; `scripts/long_summary.py` over the five logs:

```
run           commit   marker  sim ms  wall min  frames/ms per port  of line rate      trunk frames/ms and load   fronthaul delay min-max/bound  midhaul delay min-max/bound  backhaul drops
long_min64    530cdeb  128     20.50   101       1487.96..1488.10    0.99991..1.00000  a:11903/60.95%             a:72-75/721                    -                            -
long_max1522  530cdeb  128     10.41   72        81.06               0.99995..1.00000  a:648/79.69% b:649/79.68%  a:573-580/912                  -                            -
long_trunk65  530cdeb  128     10.38   52        1470.45..1470.63    0.99991..1.00003  a:11764/90.35%             a:73-92/912                    -                            -
long_train    530cdeb  1024    4.24    28        -                   -                 -                          a:72-232/626 b:73-233/626      -                            -
long_midhaul  d640854  128     10.92   55        152.43..157.62      0.99996..1.00000  a:914/78.34%               a:73-617/721                   a:50-785/1890 W1740.5        a6:0 a7:0
long runs: all figures inside their limits
```

long_min64 also gives the trace at 11.905 M records/s with DROPPED 0 and 88.08 ms of history, and long_train the
training (0.794 and 0.717 ms) and relink (0.768 and 0.742 ms) of release 1.0. long_min64 ran whole on the
profile-guided build in 101 minutes at a load of 9 to 21, against 192 minutes on release 1.0's build (run 32).
long_midhaul sent 3,200 midhaul frames of 64 to 1,522 bytes, 1,163 of them cut by fronthaul, with 36 yields, no
forced idle word, MH_LATE 0 and no drop on any port.

## Trace comparison

`make tb-trace-compare` (release step, three runs side by side) with two midhaul ports on each board:

```
hram_reset: board a lost 2403 trace records
hram_reset: board b lost 955 trace records
board a: trace_on 16184 trace_off 16184 hram_reset 16184 word changes
board a: trace_on 5110 trace_off 5110 hram_reset 5110 kind 3 words
board b: trace_on 15245 trace_off 15245 hram_reset 15245 word changes
board b: trace_on 7091 trace_off 7091 hram_reset 7091 kind 3 words
PASS trunk words equal in trace_on, trace_off, hram_reset
```

## Netlist smoke test and four-state run

The netlist smoke test passed short at pin level with 0 errors in 835 s. Its planted step failed to plant: the
target named the net in front of RGMII port 2's transmit data flop, which synthesis of this RTL had renamed. The
target now finds the flop by its output net (eecfce5), and the planted netlist then failed short with 122 errors,
as it must. The four-state run saw none of the 87 output pins and pad enables unknown in 491,481 samples after
their domains' release, and caught the planted flop without its reset (mdio and mdio_oe unknown in every sample).

## CI

`.ci/run` from a clean clone of 61ed28d with an empty HOME passed in 15 minutes 14 s (914 s) on the machine loaded
to 12 by the runs above, and from b18b204, the last tree with a change outside the documents, in 15 minutes 4 s; the planted faults gave 10 caught, rows 5 and 9 listed as survivors and rows 11 and 13 as
equivalent. The CI checks of the release step passed in 16 minutes on d640854.

## Not run or not met

- `make release` as one target (see the top of this record).
- The list ran only on the coverage build, with cov_registers rerun after its fix on a rebuild of it; release 1.0
  ran the list on a normal build as well.
- The stored runs were scored with the scoreboard of d640854, which no later commit changes.
