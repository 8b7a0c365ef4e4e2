# Run 48: the whole device with split backhaul

Tree: 63ef8ba, the RTL of split backhaul, with the floorplan of b122fb6; `make full` on seeds 1 to 4 side by side,
router1, no allow-fail option. The machine was loaded to 10 to 20 on its 15 cores by testbench runs beside the four
seeds.

## Floorplan

The first attempt stopped in the floorplan: the queue manager now has 37 block RAMs, its enqueue cycle table among
them, and row Y70 holds only the queue manager's 36 and the downlink buffer's 16. The table went to sites 23 to 32
of Y82, beside the uplink, since it feeds only the due flags (b122fb6).

```
floorplan: 37 block RAMs of u_core\.u_queue_manager\. do not fit sites 0 to 35 of Y70
floorplan: 36 block RAMs of u_core\.u_queue_manager\.(?!u_enqueue) on sites 0 to 35 of Y70
floorplan: 1 block RAMs of u_core\.u_queue_manager\.u_enqueue on sites 23 to 32 of Y82
```

## Result

Every seed routes and meets every clock of the specification, with 0 hold violations in nextpnr's check.

| Clock (target, MHz) | Release 2.0 (runs/42) | Split backhaul, seeds 1 to 4 |
|---|---|---|
| core (39.06) | 47.92 to 50.50 | 48.94 to 50.74 (seed 1 50.23) |
| rgmii_tx (125) | 160.85 to 167.90 | 170.56 to 191.75 |
| lowest RGMII receive (125) | 162.26 to 174.16 | 162.42 to 187.27 |
| trunk_tx (85.73) | 127.37 to 140.86 | 123.11 to 143.53 |
| trunk_rx (85.73) | 112.25 to 133.73 | 115.46 to 131.35 |
| hram (100) | 112.71 to 126.18 | 112.88 to 129.20 |
| hram_clk90 (100) | 251.13 | 246.67 to 251.13 |
| usb (60) | 98.37 to 103.23 | 102.94 to 107.93 |

```
pnr summary: routed, 0 clock problems, 0 hold violations
TRELLIS_COMB                    77819 / 83640 (93%)
DP16KD                            148 / 208 (71%)
4253 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 121 rows, 0 misses
```

The design is 77,819 LUTs after packing against 76,207 in release 2.0 (+1,612), and 148 EBR against 147. Alone,
the uplink grew by 468 LUT-equivalents, the queue manager by 642 and the trunk receive unit by 488 (run 47). The
bitstream of seed 1 packs (1.79 MB). The crossing table and the placement picture are those of seed 1.

## Routing time

Router1 took 7,469 to 7,680 s a seed against 4,897 to 4,955 s for release 2.0, and each seed took about 2 hours 30
minutes in all (placement 566 s). The overuse stayed between 13,000 and 18,000 wires from about 5,000 s to 6,600 s
before it cleared. The flow stops a seed after three hours, so on this loaded machine about 30 minutes were left.

## I/O timing

`make io-timing` on the routed log of seed 1: every window of the design as built closes, with the figures of
release 2.0 (RGMII receive 0.09 ns of setup and 0.08 ns of hold with 13 DELAYF taps, trunk receive lanes
0.17 ns each side after training, HyperRAM reads 0.08 ns each side at the shortest accepted window and every one of
the 200 round trips calibrating, USB output 0.83 ns).

```
io timing: 0 of 10 windows of the design as built do not close
```

## Not run

The netlist smoke test and the four-state run were not rerun on this RTL. The seeds were not routed on an idle machine, so the routing time under a lighter load is not known.
