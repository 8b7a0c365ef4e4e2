# Run 11: router1 routes the timing-driven placements and every clock meets its target

Flow: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static` with the block RAM floorplan of
`flow/floorplan.py` (as in run 09), timing-driven placement, no allow-fail or allow-unconstrained option. Overuse is
the number of overused wires that router2 reports after an iteration.

## The RTL of dbb7f7a

Two paths of the core clock tied the eight client transmitters and the trunk receive write side to the downlink read
arbiter in one cycle:

- Each transmitter's `word_room` was a function of its word store and lane queue, so the arbiter's request, grant and
  buffer read address started in the lane logic of eight transmitters. `word_room` is now a flop loaded from the next
  values of the same registers. A simulation assertion compares it every cycle with the old combinational form, and
  an exhaustive check of the boolean identity over the six registers it reads found no difference.
- The commit of a received frame ran from the destination lookup through admission and the FCS check into the
  arbiter, 15 LUT levels and 29.5 ns on run N3 (2357e9d). The trunk receive unit now registers the commit, so a
  committed frame becomes readable one cycle later.

Placer estimates on seeds 1 to 4 (no routing): core 46.17 to 50.53 MHz (43.78 on 2357e9d, seed 3), trunk_rx 87.80
to 93.82 (81.21), hram 89.03 to 94.26, rgmii_tx 121.36 to 167.56.

## Router2 on dbb7f7a

| Runs | Placement | Router2 settings | Lowest overuse (iteration) | Then |
|---|---|---|---|---|
| seeds 1, 2, 3, 4 | timing-driven | margin 6, weight growth 0.5 | 1,279 (46), 1,159 (48), 1,076 (53), 1,045 (53) | grew to 3,000 to 4,200 |
| seeds 1, 2, 3, 4, 5 | `--no-tmdriv` | margin 6, weight growth 0.5 | 758 (50), 523 (48), 651 (41), 778 (45), 592 (55) | grew to 3,300 to 6,400 |
| seed 3 | timing-driven | margin 6, weight growth 1.1 | 1,624 (30) | grew |
| seed 3 | timing-driven | margin 6, weight growth 1.3 | 1,791 (32) | grew |

The congestion stayed where run 09 found it, around the client transmitters between block RAM rows Y46 and Y70 on
the right. A placement-only run of 2357e9d shows why that area is crowded: counted in 8 × 8 tile blocks, the cells
there reach 600 to 740 per block against 350 to 550 elsewhere, with the LVDS receive unit, client ports 3 to 5 and
the whole downlink side by side.

Two changes aimed at that area were tried and not kept:

- The downlink buffer moved to the middle of the bottom row (Y82, sites 23 to 38). The transmitters stayed at the
  same place between their bridges and the buffer and the buffer's 288-bit read bus ran 26 rows to them. Overuse at
  iterations 35 to 46 was 2,706 to 3,222 on the four seeds, more than twice that of the committed floorplan at the
  same iterations, so the runs were stopped.
- Two copies of the downlink buffer, written together, each with its own corrector feeding four transmitters, placed
  on Y82 and Y70 (16 more block RAMs, 162 in all). Router2 came down to 536 (82), 311 (93), 743 (73) and 468 (70) on
  seeds 1 to 4, lower than with one copy, and then grew again. The testbench cases short, ecc, downlink, bunching and
  r1 passed with it.

## Router1

`--router router1` on the same netlists and placements:

| Netlist | Seed | Router1 time | core | trunk_rx | hram | rgmii_tx | RGMII receive, lowest | trunk_tx | usb |
|---|---|---|---|---|---|---|---|---|---|
| dbb7f7a | 1 | 1,445 s | 52.01 | 103.72 | 108.51 | 145.33 | 155.88 (port 6) | 132.42 | 138.33 |
| dbb7f7a | 2 | 1,361 s | 52.35 | 110.60 | 103.09 | 151.72 | 154.89 (port 5) | 130.06 | 130.02 |
| dbb7f7a | 3 | 1,333 s | 52.47 | 104.24 | 106.72 | 160.33 | 149.68 (port 3) | 126.79 | 139.66 |
| dbb7f7a | 4 | 1,472 s | 51.11 | 104.14 | 102.92 | 137.14 | 151.13 (port 6) | 150.51 | 141.78 |
| two copies | 1 | 1,348 s | 52.17 | 105.47 | 108.51 | 155.81 | 142.78 (port 5) | 125.23 | 128.57 |
| two copies | 3 | 1,620 s | 51.60 | 107.25 | 104.49 | 149.99 | 145.26 (port 5) | 118.78 | 152.02 |
| Target | | | 39.06 | 85.71 | 100 | 125 | 125 | 85.71 | 60 |

All figures in MHz, routed. Every clock meets its target on every seed; hram_clk90 reaches 250 MHz or more. Each run
reports 88 clock-crossing and I/O delay bounds, the longest 17.10 ns (the asynchronous reset request to the RGMII
transmit reset flops). On dbb7f7a the routed core clock came out 3 to 11% above its placement estimate and the trunk
receive clock 11 to 18% above. Worst paths on seed 3:

- Core, 19.06 ns (6.97 ns logic): a completion descriptor of client port 0 through the uplink calendar's strobe sum
  into the uplink's trunk counter bank.
- Trunk receive, 9.59 ns (3.16 ns logic): flop to flop inside the LVDS receive unit.
- HyperRAM, 9.37 ns (3.69 ns logic): the controller's clock counter (carry chains) into the trace unit's record FIFO
  write.
- RGMII transmit, 6.24 ns (1.92 ns logic): the transmit queue's gap logic of bridge 0.

Since router1 finishes every seed of the committed floorplan, `make pnr` routes with it (45e0bec), the two-copy
buffer was dropped, and the router2 settings script went with router2. nextpnr-ecp5 0.11 prints no hold analysis,
so hold is not checked.
