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
