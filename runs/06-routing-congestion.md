# Run 06: why the device did not route, and the block RAM floorplan

Flow: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 --router2-heatmap`, seed 1
unless stated, no allow-fail or allow-unconstrained option. The heat maps give the overused wires per tile and per
net at every router iteration. Runs were stopped once the overuse had stopped falling for several iterations.

## Cause

The first router2 run on the netlist of run 03 fell from 84,258 overused wires to 19,291 at iteration 9 and then
rose again. The overuse sat in two horizontal bands, Y12 to Y31 and Y40 to Y52, from X16 to X100, and almost none
below Y56. The bands are the block RAM rows Y22 and Y46. The placer had filled row Y22 (52 of 52 sites) and row Y46
(48 of 52) with the ingress buffers, the downlink buffer and part of the queue manager, while rows Y70 and Y82 held
16 and 24 block RAMs.

Cutting the trunk receive unit from 14,325 to 11,219 LUT-equivalents (commit 7c0d528, 58,512 LUTs or 69% after
packing) did not change this. Router2 still stood at 21,906 overused wires at iteration 9. Of the 46,544 overused
wire-iterations summed over all nets at that point, 19,013 were client port nets, mostly the 288-bit write data of
the ingress buffers (8,444) and their read data on the way to the read mux (5,547).

## Fix

- `flow/floorplan.py` binds every block RAM to a site before placement. Each unit's block RAMs are spread evenly over
  a stretch of one row, and the four rows take 36 to 38 each.
- Each ingress buffer clears its output after a cycle without a read, with the block RAM's own output reset, and the
  read mux merges the eight words with an OR instead of an AND-OR with selects (commit 4540817).
- The heap placer with region constraints on the bridges could not legalise the design. At this size its attempt
  limit per cell comes out at 10,000, and it stopped on a distributed RAM of an RGMII transmit FIFO. The region
  constraints were dropped.

| Run | Netlist | Block RAM placement | Overused wires, lowest (iteration) | Core clock, placer estimate |
|---|---|---|---|---|
| A | run 03 | placer | 19,291 (9) | 37.3 MHz |
| F | 7c0d528 | placer | 21,633 (8) | 31.9 MHz |
| J | 7c0d528 | one contiguous run per unit, clients in Y22 and Y46, queue manager Y70, the rest Y82 | 7,222 (17) | 34.4 MHz |
| K | 7c0d528 | as J, heap placer | 9,210 (13) | 41.9 MHz |
| L | 4540817 | spread over the rows, otherwise as J | 5,866 (16) | 28.9 MHz |
| M | 4540817 | as L, seed 2 | 5,448 (15) | 32.4 MHz |
| Q | 4540817 | as L, trunk receive buffer on the right of Y70, hold line in the middle of Y82 | 2,172 (23) | 29.8 MHz |
| Q2 | 4540817 | as Q, seed 2 | 2,030 (25) | 32.4 MHz |
| S | 4540817 | clients in Y22 and Y82, queue manager, hold line and trunk receive in Y46 and Y70 | 7,861 (12) | 30.5 MHz |
| U | 4540817 | as Q, client port 5 moved to Y82 | 6,867 (15) | 27.9 MHz |
| X, X2 | a399b59 | as Q, clients moved left by eight sites | 3,485 (20), 2,811 (27) | 33.7, 35.6 MHz |
| Y1, Y2 | a399b59 | as X, trunk receive buffer in Y82 | 6,273 (16), 6,157 (14) | 32.1, 27.0 MHz |
| W | a399b59 | as Q, `--router2-alt-weights` | 7,461 (25) | 34.6 MHz |
| N1, N2 | a399b59 | as Q, `--no-tmdriv` | 1,875 (27), 1,965 (22) | 24.1, 24.3 MHz |
| seeds 3, 4 | a8e6b01 | the committed floorplan (as Q), router2 | 3,293 (21), 2,823 (21) | 34.2, 35.7 MHz |

The placement picture of this run showed the committed floorplan on commit a399b59, seed 1 (run V, `--no-route`),
in the colours of run 03; it was replaced by the routed placement of run 09 (`placement.png`). The clients (blue) sat along rows Y22 and Y46 with the RGMII bridges
(purple) around them, the queue manager (orange) and the uplink (red) on the left of the lower half, and the trunk
receive unit (green) on the right.

After its lowest point router2 rose again in every run (Q reached 7,603 at iteration 45), so no run was left to
finish. Router1 on the floorplan of Q still had 51,920 arcs to route after 2,680 s and had stopped gaining, and was
stopped as well. The committed floorplan is that of Q.

With the clients spread over the upper rows the overuse of L sat in the lower left, where the read mux, the
scheduler, the queue manager and the trunk receive unit had all been pulled. In Q it moved to the right edge,
X88 to X120 and Y24 to Y72, where the eight client transmitters of the trunk receive unit (about 7,400 cells around
their shared 256-bit word bus), client port 5 and the LVDS receive bridge meet. Every placement that moved them
elsewhere routed worse.

## Open

- The device is not routed, so there is no routed timing, hold check or bitstream.
- The static placer estimates the core clock at 28 to 36 MHz against 39.06 on these floorplans. The heap placer
  estimates 34 to 42 MHz but routes worse, and with region constraints it could not legalise.
- The trunk receive unit's client transmitters hold two 256-bit words each and load them from one broadcast bus.
  That bus and the transmitters are the densest wiring left, and the next step is to give them room of their own.
