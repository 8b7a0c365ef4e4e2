# Run 12: the committed flow on four seeds, and every unit alone

## Whole device

`make full` on a clean build folder: synthesis (`synth_ecp5 -nowidelut`), then `make pnr` on seeds 1 to 4 side by
side (static placer, timing-driven, router1, the floorplan of `flow/floorplan.py`), the bitstream of seed 1 and its
placement picture (`runs/placement.png`). No allow-fail or allow-unconstrained option.

Commit 0c9d271 (run 11's RTL with the HyperRAM and trace change) was the first run of the committed flow. Commit
accb55e adds the RGMII receive write stage and the two-level FIFO full compare, and is the current RTL.

| Clock | Target | 0c9d271, seeds 1 to 4 | accb55e, seeds 1 to 4 |
|---|---|---|---|
| core | 39.06 | 53.60, 53.03, 51.97, 52.72 | 52.12, 51.00, 52.91, 53.21 |
| trunk_rx | 85.71 | 96.66, 99.65, 94.51, 94.84 | 99.73, 96.62, 100.40, 103.63 |
| trunk_tx | 85.71 | 112.06, 111.52, 142.39, 121.58 | 140.69, 132.94, 151.26, 127.06 |
| hram | 100 | 142.86, 151.88, 150.40, 158.68 | 147.73, 158.63, 143.60, 151.54 |
| hram_clk90 | 100 | 207.73, 299.40, 200.72, 227.27 | 247.40, 221.43, 246.91, 250.63 |
| rgmii_tx | 125 | 157.53, 147.99, 138.97, 160.59 | 156.37, 163.03, 162.36, 157.18 |
| RGMII receive, lowest of eight | 125 | 155.91, 155.13, 153.59, 159.18 | 155.30, 159.77, 171.29, 164.91 |
| usb | 60 | 139.88, 135.96, 135.39, 133.33 | 137.74, 151.47, 148.32, 150.67 |

All figures in MHz, routed. Every clock meets its target on every seed of both commits. Each seed reports 88
clock-crossing and I/O delay bounds; the longest, 16.82 to 17.24 ns on 0c9d271 and 17.10 ns on every seed of accb55e, runs from the asynchronous reset request to
the RGMII transmit reset flops, whose release the three flops resynchronize. nextpnr-ecp5 0.11 prints no hold
analysis, so hold is not checked.

Utilization of accb55e seed 1 after packing: 59,505 of 83,640 LUTs (71%), 32,442 FF (38%), 146 of 208 EBR (70%), 704 distributed RAM cells, 16 of 56 DCCA, 2 of 4 PLLs, 171 I/O. Router1 took 971 to 1,062 s a seed with the four seeds side by side; the whole `make full` took 29 minutes.

```
seed 1, build/pnr/summary-1.txt
core_clk                        52.12 MHz  target   39.06  PASS  (routed)
hram_clk                       147.73 MHz  target  100.00  PASS  (routed)
rgmii_rxc[1]                   155.30 MHz  target  125.00  PASS  (routed)
rgmii_tx_clk                   156.37 MHz  target  125.00  PASS  (routed)
trunk_rx_clk                    99.73 MHz  target   85.73  PASS  (routed)
88 crossing and I/O delay bounds, the longest <async> -> +rgmii_tx_clk 17.10 ns
pnr summary: routed, 0 clocks failing
```

## Units alone

`make ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host`, each clock a third above its device
frequency, routed figures. LUT-equivalents count LUT4 + 2 CCU2C + 2 DPR16X4, as in run 08.

| Unit | Commit | LUT-equivalents | FF | EBR | Fmax (target) |
|---|---|---|---|---|---|
| Uplink: read mux, calendar, hold line, scheduler, trunk output | dbb7f7a | 5,891 | 2,738 | 9 | 69.31 (52) |
| Queue manager | dbb7f7a | 5,685 | 2,931 | 36 | 72.79 (52) |
| Client port receive | dbb7f7a | 1,825 | 825 | 9 | 84.66 (52) |
| Trunk receive, downlink, client transmit | dbb7f7a | 11,859 | 8,279 | 23 | 59.76 (52) |
| RGMII bridge | accb55e | 981 | 696 | 0 | receive 204.71, transmit 183.49 (166), core 117.14 (52) |
| LVDS receive | accb55e | 2,576 | 2,304 | 0 | link 128.17 (114), core 142.19 (52) |
| LVDS transmit | accb55e | 1,177 | 854 | 0 | link 149.28 (114), core 183.18 (52) |
| HyperRAM controller | accb55e | 323 LUT4 | 429 | 0 | 201.09 (133) |
| Trace | accb55e | 1,395 LUT4, 42 DPR16X4 | 1,393 | 6 | hram 145.20 (133), core 87.01 (52) |
| Register decoder | accb55e | 1,665 LUT4 | 479 | 0 | 139.43 (52) |
| Host bridge | accb55e | 448 LUT4, 29 DPR16X4 | 343 | 0 | usb 167.81 (80), core 150.51 (52) |

The uplink, queue manager, client port and trunk receive RTL did not change between dbb7f7a and accb55e. Every unit meets
its target. The RGMII receive clock had fallen to 144.70 MHz on dbb7f7a through a six-level FIFO full compare, which
accb55e fixed. `make ooc-lvds` failed on every commit before cad68e8 because a single `--freq 114` also held the
LVDS units' core clock to 114 MHz.

## Testbench

All 21 cases on the RTL of accb55e, one Verilator build, seven cases side by side while `make full` ran:
`python3 scripts/run_tb.py run --list all --parallel 7`.

```
PASS models (30 s)       PASS r3_1522 (356 s)    PASS trace (765 s)
PASS ref_model (1 s)     PASS bound8 (274 s)     PASS reset_core (507 s)
PASS short (208 s)       PASS r4 (2096 s)        PASS reset_domains (894 s)
PASS accept (2161 s)     PASS r5 (412 s)         PASS slip (388 s)
PASS r1 (202 s)          PASS r8 (285 s)         PASS bursty (302 s)
PASS r2 (212 s)          PASS r9 (426 s)         PASS bunching (308 s)
PASS r3_512 (372 s)      PASS downlink (536 s)   PASS ecc (701 s)
```

The figures are those of runs 07 and 10: the acceptance pair equal in every fronthaul egress cycle with 4,000
backhaul frames on board A and 1,200 on board B against none (worst delay 570 cycles on board A, bound 721.31),
bound8 at 910 cycles against 911.55, r1 at 92 cycles with no drop, and 9 (r3_512, port 4) and 8 (r3_1522, port 7)
backhaul frames of 1000 bytes dropped as unplaceable with no other drop. The new assertions held in every case: the
client transmitters' registered room flag against its combinational form, the HyperRAM and trace values used after
they are made, and the RGMII receive write stage against what the FIFO took. `make unit-rgmii` passes with 711
frames cut and 407 dropped of 3,000 against the stalling core clock, and planted fault 4 fails it.
