# Run 09: the whole device routes

Flow: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2` with the block RAM floorplan
of `flow/floorplan.py` (as in run 06), no allow-fail or allow-unconstrained option. Router2 settings are written into
the netlist's top-module settings by `scripts/pnr_settings.py`, the only way nextpnr takes them. Overuse is the
number of overused wires that router2 reports after an iteration. Runs were stopped once the overuse had grown for
many iterations.

## Causes found

- The core reset was one inverter driving 17,912 flop reset pins over fabric routing, the largest net of the device
  by far. nextpnr promotes only clocks to the sixteen primary networks and the fifteen clocks left one free. The
  reset now runs on that sixteenth network through a DCCA in `fap_clocks` (commit 28f62a2).
- With the default router2 settings (bounding-box margin 3 tiles, present-congestion weight growing by 2.0 per
  iteration) every run came down to between 1,000 and 3,000 overused wires and then grew again. What grew was the
  wiring around the trunk receive unit's eight client transmitters and client port 5 on the right of the device.
  A margin of 6 tiles lets those nets detour, and a weight that grows by 0.5 per iteration stops them from being
  pushed away from each other faster than the history cost settles. A margin of 10 routed worse; 6 and 8 lay within
  the spread of two runs of the same setting (797 in one process, 1,184 routed from the written placement).

## Router settings, one placement (seed 3, `--no-tmdriv`, netlist of a8e6b01, routed from the written placement)

| Run | Margin | Weight growth | History weight | Lowest overuse (iteration) |
|---|---|---|---|---|
| R3 | 3 | 2.0 | 1.0 | 2,669 (21) |
| R4 | 4 | 2.0 | 1.0 | 1,681 (25) |
| R6 | 6 | 2.0 | 1.0 | 1,184 (29) |
| B6N, placed and routed in one process | 6 | 2.0 | 1.0 | 797 (30) |
| R8 | 8 | 2.0 | 1.0 | 1,018 (26) |
| B10N | 10 | 2.0 | 1.0 | 3,597 (21) |
| R6H | 6 | 2.0 | 2.0 | 2,026 (20) |
| R6M | 6 | 1.0 | 1.0 | 517 (41) |

## Netlist of 28f62a2 (core reset on a primary network), committed floorplan

| Run | Seed | Timing-driven | Margin | Weight growth | Lowest overuse (iteration) | Result |
|---|---|---|---|---|---|---|
| S1 | 3 | yes | 3 | 2.0 | 2,067 (22) | stopped |
| S2 | 3 | no | 3 | 2.0 | 1,433 (32) | stopped |
| S3 | 3 | yes | 6 | 1.0 | 252 (63) | stopped |
| S4 | 3 | no | 6 | 1.0 | 276 (47) | stopped |
| S5 | 1 | yes | 3 | 2.0 | 2,236 (24) | stopped |
| S6 | 1 | yes | 6 | 1.0 | 207 (57) | stopped |
| S7 | 3 | yes | 6 | 0.5 | 0 (270) | routed |
| S8 | 1 | yes | 6 | 0.5 | 0 (307) | routed |

Moving client port 5's block RAMs to the bottom row (runs F1 to F3) routed no better and pulled its receive logic 70
tiles from its pins, so the floorplan was kept.

## Routed result (commit 28f62a2, seed 3)

Run P7 repeated S7 with the same netlist, settings and seed and wrote the routed design: the same 270 iterations and
the same figures, so the flow is repeatable. It is the flow that `make pnr` runs from commit 7e8d4e6 on. Placement took about 6 minutes and router2 863 s, 21.8 minutes in all
while other runs shared the machine. `ecppack --compress` made a 1.56 MB bitstream from it (not committed).
Its placement picture was replaced by that of run N3 below.

| Clock | Fmax, seed 3 | Fmax, seed 1 (S8) | Target |
|---|---|---|---|
| core | 30.39 MHz | 33.17 MHz | 39.06 |
| rgmii_tx | 88.94 | 94.11 | 125 |
| rgmii_rxc 0 to 7 | 154.6, 138.2, 132.7, 141.1, 138.8, 123.9, 134.8, 152.3 | 150.6, 155.7, 138.5, 166.6, 123.5, 125.0, 145.1, 143.4 | 125 |
| trunk_rx | 81.35 | 74.78 | 85.71 |
| trunk_tx | 96.59 | 104.61 | 85.71 |
| hram | 98.55 | 98.30 | 100 |
| hram_clk90 | 235.96 | 233.32 | 100 |
| usb | 123.38 | 127.44 | 60 |

58,909 LUTs (70%), 31,185 FF, 146 EBR, 704 RAMW, 16 of 56 DCCA, 171 I/O. Five clocks fail on seed 3, six on seed 1
(rgmii_rxc 4 misses by 1.5 MHz, rgmii_rxc 5 by less than 0.01 MHz). nextpnr reported 88 clock-crossing and I/O delay
bounds, the longest 11.35 ns (asynchronous input to the USB clock). nextpnr-ecp5 0.11 prints no hold analysis, so
hold is not checked.

Worst paths on seed 3:

- Core: the register bus. The decoder's address flops reach every unit over the whole device (8.0 ns of routing
  alone) and the unit's decode runs on into its counter bank's read-modify-write in the same cycle, 32.9 ns.
- RGMII transmit: synthesis had merged the eight bridges' new reset synchronizers into one, whose output ran 8.8 ns
  to another bridge's flops.
- RGMII receive 5: the domain reset from the clock unit to the reset pins of the port's input DDR cells, 7.3 ns.
- Trunk receive: ten LUT levels in the lane training state machine, from whether every lane has found its marker
  through the retry decision to the delay move commands, 12.3 ns against 11.67.
- HyperRAM: ten LUT levels from the read strobe capture to the word assembly, 10.15 ns against 10.

## After the routed run

- 7e8d4e6: every unit takes the register bus through a flop stage of its own (`fap_reg_stage`, kept apart in
  synthesis), the reset synchronizer is marked keep, the RGMII input DDR cells have no reset.
- 7e8a719: the bridges' transmit synchronizers take the clock unit's asynchronous request; the training state
  machine reads the all-lanes-found reduction from a copy one cycle late, equal at the action point (asserted).

| Commit | Seed | Core, placer estimate | rgmii_tx | trunk_rx | hram | Router2, lowest overuse (iteration) |
|---|---|---|---|---|---|---|
| 28f62a2 | 3 | 29.32 | 80.29 | 93.01 | 91.94 | routed |
| 28f62a2 | 1 | 32.58 | 89.47 | 96.85 | 89.07 | routed |
| 7e8d4e6 | 3 | 39.29 | 109.67 | 88.90 | 91.38 | 1,471 (46), then grew |
| 7e8d4e6 | 1 | 45.19 | 104.78 | 82.64 | 91.80 | 1,460 (51), then grew |
| 7e8a719 | 1 | 43.64 | 75.15 | 90.62 | 90.04 | 2,420 (40), then grew |
| 7e8a719 | 2 | 43.39 | 78.94 | 87.80 | 89.47 | 2,532 (40), then grew |
| 7e8a719 | 3 | 41.98 | 72.07 | 91.80 | 91.21 | 2,965 (54), then grew |
| 7e8a719 | 4 | 45.64 | 81.21 | 89.47 | 90.04 | 2,559 (47), then grew |

The placer estimates the core clock above its target once the register bus is staged, but neither later netlist
routed with the settings that routed 28f62a2: the overuse stopped near 1,500 to 3,000 wires and grew. The
congestion of 7e8a719 (seed 3, a run with heat maps and a weight growth of 0.25, 3,475 at iteration 39) sits
between block RAM rows Y46 and Y70 on the right, around the client transmitters and the buffers of client ports 4
and 5. On the two routed runs the routed core clock came out 2 to 4% above the placer's estimate (29.32 to 30.39,
32.58 to 33.17 MHz), so the core would likely meet 39.06 MHz if 7e8a719 routed, while the trunk receive clock came
out 13 to 23% below it. The transmit clock would not meet 125 MHz either way: its estimate fell from about 107 to
about 77 MHz with the request change of 7e8a719. A placement of 7e8a719 (seed 3, `--no-route`) shows why: all eight
bridges' transmit synchronizers sat together at X59 to X61, Y14 to Y16, next to the shared request, and each drove
its bridge's reset pins through an inverter 13 to 94 tiles away, a path the 125 MHz clock times. The synchronizer
had one load, the inverter, against three flops' reset pins on the request net.

## Transmit reset synchronizers placed by the floorplan

The next commit holds each bridge's transmit reset as an active-high value in three flops (so the last one drives
the bridge's reset pins with no inverter) and binds the three flops to the logic tile nearest the bridge's TXD0 pin
in `flow/floorplan.py`. A placement of it (seed 3, `--no-route`, run P8) estimates the transmit clock at
135.26 MHz, against 72.07 on 7e8a719 with the same seed; with the active-high flops alone and the placer choosing
their place (runs H1 and H3) it was 88.31 and 95.49. The same placement estimates the core at 43.78 MHz, the trunk
receive clock at 81.21 and the HyperRAM clock at 91.98.

Routed on its own netlist (2357e9d, committed floorplan, runs K3 and K1), router2 came down to 1,172 overused wires
(iteration 47) on seed 3 and 716 (58) on seed 1 and then grew, as the netlists of 7e8d4e6 and 7e8a719 did. Moving
client ports 4 and 5 four to nine sites to the left in row Y46 (runs G1, G3, H1 and H3, the netlists of 7e8a719
and 2357e9d) left the overuse at 1,582 to 2,300. In the heat map of K3 at iteration 70 the trunk receive unit's
client transmitters and their word bus hold 1,385 of the 3,011 overused wire-iterations and the RGMII transmit
FIFOs 277, the same place as in the runs of 28f62a2 before they converged. That unit's eight transmitters load
one 256-bit word bus into two 256-bit registers each; spreading them, for instance with a register stage on the
bus per group of ports, is the next change to try.

## The current commit routed without timing-driven placement (2357e9d, seed 3, run N3)

If the timing-driven placer packs the datapath tighter once the register bus no longer dominates, placing and
routing without timing weights should route. It did: `nextpnr-ecp5 ... --seed 3 --no-tmdriv` on the netlist of
2357e9d (`make pnr SEED=3 PNR_EXTRA=--no-tmdriv`) reached no overused wire at iteration 190; seed 1 came down to 300
(iteration 48) and then grew. The bitstream of N3 was built (1.57 MB, not committed). `placement.png` shows its
placement: clients blue, RGMII bridges purple, uplink red, queue manager orange, trunk receive green, LVDS transmit
cyan, LVDS receive magenta, trace and HyperRAM olive, host bridge and registers navy, and grey for cells whose names
carry no unit (clock unit, register stages, top-level glue and logic that synthesis named after a top-level net).

| Clock | Fmax | Target | Worst path |
|---|---|---|---|
| core | 33.87 MHz | 39.06 | trunk receive write port into the destination CAM lookup, 24.8 of 29.5 ns routing |
| rgmii_tx | 117.63 | 125 | a bridge's transmit FIFO acknowledge into an event synchronizer, 7.6 of 8.5 ns routing |
| rgmii_rxc 0 to 7 | 130.1, 131.2, 130.8, 128.3, 121.8, 138.3, 114.0, 138.8 | 125 | ports 4 and 6 fail |
| trunk_rx | 65.66 | 85.71 | lane training into the link-up logic, 13.9 of 15.2 ns routing |
| trunk_tx | 92.31 | 85.71 | |
| hram | 66.77 | 100 | HyperRAM strobe logic into the trace's HyperRAM side, 12.1 of 15.0 ns routing |
| usb | 84.71 | 60 | |

59,559 LUTs (71%), 31,697 FF, 146 EBR, 16 DCCA. 88 crossing and I/O delay bounds, the longest 16.60 ns (an
asynchronous input to the RGMII transmit clock). Every worst path is mostly routing: without timing weights the
placer spreads each unit further. The timing-driven runs of the same netlist estimate the core at 43.78 MHz and the
transmit clock at 135.26 but did not route.
