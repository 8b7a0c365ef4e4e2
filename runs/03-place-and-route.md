# Run 03: first place and route of the whole device

Tree: the netlist of run 02 (commit 58fddfa with the trunk receive RTL of f4464fc).
Flow: `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/fap_top.lpf --placer static --seed 1`,
no allow-fail or allow-unconstrained option; a second run on the same netlist with `--router router2 --seed 2`.

Placement completed on seed 1 (SA refinement 398 s). Routing did not complete: router1 still had 76,577 arcs to
route after 4,871 s and the count had stopped falling, and router2 still had 24,473 overused wires after 12
iterations. Both runs were stopped. No bitstream was made and no routed timing exists yet.

```
TRELLIS_COMB       60477 / 83640   72%
TRELLIS_FF         31709 / 83640   37%
DP16KD               140 /   208   67%
TRELLIS_IO           171 /   365   46%
DCCA                  15 /    56   26%
EHXPLLL                2 /     4   50%
```

The placer's estimates (before routing, which the static placer usually beats by about a seventh):

| Clock | Estimate | Target | |
|---|---|---|---|
| core_clk | 37.31 MHz | 39.06 MHz | FAIL |
| rgmii_tx_clk | 66.18 MHz | 125 MHz | FAIL |
| rgmii_rxc[0..7] | 80.11 to 142.53 MHz | 125 MHz | FAIL on 7 of 8 |
| trunk_tx_clk | 61.39 MHz | 85.73 MHz | FAIL |
| trunk_rx_clk | 86.50 MHz | 85.73 MHz | PASS |
| hram_clk | 75.00 MHz | 100 MHz | FAIL |
| hram_clk90 | 228.52 MHz | 100 MHz | PASS |
| usb_clk | 137.91 MHz | 60 MHz | PASS |

The placement picture of this run (seed 1) showed the placement by unit, in the colours that `placement.png` still
uses: uplink red, queue manager orange, trunk receive and downlink
green, client ports blue, RGMII bridges purple, LVDS transmit cyan, LVDS receive magenta, trace and HyperRAM olive,
host bridge and registers navy, clocks and top glue grey. The RGMII bridges were spread over the whole die, far from
their banks, which explained the slow 125 MHz domains; the trunk receive unit alone covered most of the upper right.
The picture was replaced by the routed placement of run 09.

What follows:

- The trunk receive unit is 15,100 LUT-equivalents against 5,000 planned (34 separate counters, eight transmit
  MACs of about 440 LUT each, a 32-entry parallel lookup of 2,000 LUT); moving its counters into banks is the next
  step.
- The RGMII bridges and the LVDS bridges need region constraints next to their banks (a pre-place script, since
  nextpnr-ecp5 takes no region from the LPF).
- With routing converging, the four-seed run of `make full` follows.
