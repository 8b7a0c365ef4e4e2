# Run 21: the integrated design on four seeds, the whole testbench and every unit alone

## What ran

Every change of this round was merged into one tree: the trunk transmit WORDS_LOST fix and the RGMII transmit gap
logic, the I/O timing budgets, the destination table mirror and the class-write rule, the client drop records of the
trace, the check codes of the small tables, the MDIO master with the decoder's owed flags and the host bridge
time-out, the LVDS receive restructure with the marker fault, the first-cycle watches, and the clock gates. That tree
is commit db0632a. The downlink reserve change came last, as commit 4574800, which is the RTL of the current tree.

On db0632a:

- `make full` from an empty build folder: synthesis, seeds 1 to 4 side by side, the bitstream of seed 1.
- `python3 scripts/run_tb.py run --list all --jobs 8 --parallel 8`, all 31 entries on one build.
- `make -k -j2 ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host`.

On 4574800:

- `make full` again, seeds 1 to 4.
- The cases that the reserve change touches, and the two that failed on db0632a: models, short, reserve_mix,
  class_change, downlink, bunching, gates.
- `make ooc-trunk ooc-client`.

The machine was shared with other jobs throughout, so the wall times are long.

The first `make full` of db0632a stopped before placement. The CAM mirror had added 6 block RAMs to the trunk
receive unit, and the floorplan's 10 sites for its lookup and read memories no longer held them. The floorplan now
gives them sites 33 to 45 of the bottom row.

## Routed timing

MHz, routed, every clock of the specification by name against its target (the summary fails on a missing clock, a
wrong target or a hold violation).

| Clock | Target | db0632a, seeds 1 / 2 / 3 / 4 | 4574800, seeds 1 / 2 / 3 / 4 | accb55e (run 12) |
|---|---|---|---|---|
| core | 39.06 | 45.74 / 47.48 / 47.70 / 47.39 | 50.24 / 50.20 / 47.54 / 49.05 | 51.00 to 53.21 |
| trunk_rx | 85.73 | 127.15 / 127.19 / 136.20 / 127.58 | 122.35 / 108.59 / 120.61 / 116.20 | 96.62 to 103.63 |
| trunk_tx | 85.73 | 130.12 / 121.42 / 126.17 / 122.17 | 127.10 / 120.66 / 131.16 / 139.92 | 127.06 to 151.26 |
| hram | 100 | 137.93 / 131.23 / 147.58 / 142.43 | 129.27 / 129.77 / 133.30 / 126.68 | 143.60 to 158.63 |
| hram_clk90 | 100 | 186.50 / 169.84 / 154.27 / 221.63 | 152.95 / 144.89 / 201.86 / 172.59 | 221.43 to 250.63 |
| rgmii_tx | 125 | 172.44 / 166.31 / 177.05 / 168.04 | 168.75 / 172.41 / 173.55 / 161.29 | 156.37 to 163.03 |
| RGMII receive, lowest of eight | 125 | 176.15 / 168.80 / 170.21 / 169.75 | 170.71 / 166.94 / 169.78 / 164.69 | 155.30 to 171.29 |
| usb | 60 | 137.21 / 135.35 / 130.96 / 142.27 | 129.13 / 130.82 / 121.02 / 117.27 | 137.74 to 151.47 |

Every clock meets its target on every seed of both commits. nextpnr reports no hold violation on any seed; what
that check covers is limited (README, known issues). Each seed reports 88 clock-crossing and I/O delay bounds, the
longest 16.75 to 17.10 ns, from the asynchronous reset request to the RGMII transmit reset flops. Router1 took 1,498 to
1,708 s a seed on db0632a and 1,590 to 1,838 s on 4574800.

```
db0632a, seed 1, build/pnr/summary-1.txt
hold: 0 violations in the routed timing analysis
core_clk                        45.74 MHz  target   39.06  PASS  (routed)
trunk_rx_clk                   127.15 MHz  target   85.73  PASS  (routed)
88 crossing and I/O delay bounds, the longest <async> -> +rgmii_tx_clk 16.82 ns
DP16KD                            152 / 208 (73%)
TRELLIS_FF                      34974 / 83640 (41%)
TRELLIS_COMB                    66001 / 83640 (78%)
pnr summary: routed, 0 clock problems, 0 hold violations
```

The trunk receive clock, which had the least margin in run 12 (13% on seed 2), now has 27% or more, from the lane
registers and one-hot training of the LVDS receive unit. The core clock lost 6 to 14%: the design grew by about
6,500 LUTs, most of them in the check codes and rebuild of the queue manager, the gate enables and the CAM mirror.

`runs/placement.png` is the placement of 4574800, seed 1.

## Units alone against the estimates

Out of context on db0632a (trunk receive and client port also on 4574800), `--placer static`, a third above each
clock. LUT-equivalents count LUT4 + 2 CCU2C + 2 DPR16X4, as in run 08. The estimate is the requirements' per-unit
figure.

| Unit | LUT-equivalents | FF | EBR | Fmax, MHz (target) | Estimate, LUTs |
|---|---|---|---|---|---|
| Uplink: read mux, calendar, hold line, scheduler, trunk output | 5,951 | 2,751 | 9 | 67.01 (52) | 5,500 |
| Queue manager | 7,166 | 3,005 | 36 | 58.85 (52) | 2,500 |
| Client port receive, each of 8 | 2,294 | 897 | 9 | 63.79 (52); 63.79 on 4574800 | 2,200 with the transmitter |
| Trunk receive, downlink, client transmitters | 11,858 | 8,284 | 29 | 52.95 (52); 61.81 on 4574800 | 5,000 |
| RGMII bridge, each of 8 | 1,002 | 700 | 0 | receive 197.04, transmit 206.53 (166), core 111.73 (52) | 600 |
| LVDS receive | 2,591 | 3,506 | 0 | link 170.74 (114), core 164.93 (52) | 2,100 |
| LVDS transmit | 1,181 | 855 | 0 | link 137.76 (114), core 177.21 (52) | 2,100 |
| Trace and HyperRAM controller | 1,844 LUT4 and DPR16X4 | 1,839 | 6 | trace core 83.97 (52), hram 148.99 (133); controller 201.09 (133) | 3,000 |
| Register decoder, host bridge, MDIO master, clock monitor, clocks | 2,779 LUT4 and DPR16X4 | 1,260 | 0 | decoder 91.59, host bridge 164.55 and usb 154.32 (80), MDIO 188.29 (52) | 2,000 |

The whole device packs to 66,728 of 83,640 LUTs (79%), 35,231 FF, 152 of 208 EBR (73%) on 4574800, and 66,001 LUTs and 34,974 FF on db0632a. Above plan are the trunk receive unit (its eight client transmitters, the FCS
over 256 bits and the ECC corrector and encoder), the queue manager (the check codes and the rebuild of this round
added about 1,400) and the RGMII bridges. The trunk receive unit had 2% of margin on db0632a and 19% on 4574800, whose reserve change also
registers the pool limits ahead; one seed each, so part of the difference may be placement.

## Testbench

db0632a, all 31 entries, one build:

```
FAIL models (0 s)           PASS r8 (381 s)             PASS bunching (420 s)
PASS ref_model (1 s)        PASS r9 (582 s)             PASS ecc (1235 s)
PASS short (250 s)          PASS downlink (723 s)       PASS rebuild (367 s)
PASS accept (2682 s)        PASS trace (1011 s)         FAIL class_change (801 s)
PASS r1 (215 s)             PASS reset_core (689 s)     PASS class_change_1200 (797 s)
PASS r2 (251 s)             PASS reset_domains (1155 s) PASS table_update (339 s)
PASS r3_512 (481 s)         PASS slip (507 s)           PASS late_answer (189 s)
PASS r3_1522 (451 s)        PASS marker_fault (495 s)   PASS usb_timeout (963 s)
PASS bound8 (340 s)         PASS bursty (395 s)         PASS mdio (813 s)
PASS r4 (2664 s)                                        PASS gates (345 s)
PASS r5 (562 s)
```

- models failed to build: the cable model now takes the marker from the LVDS package, which the models build did not
  read. Commit 33c1855 adds the design packages to that build.
- class_change dropped one 92-byte fronthaul frame as no room, the known limit of the 12-page reserve charged 6 pages
  a frame (run 15). Commit 4574800 charges pages as they are taken.

4574800:

```
PASS models (12 s)          PASS class_change (690 s)   PASS gates (297 s)
PASS short (203 s)          PASS downlink (597 s)
PASS reserve_mix (349 s)    PASS bunching (361 s)
```

The figures of the earlier runs hold: the acceptance pair equal in every fronthaul egress cycle with 4,000 and 1,200
backhaul frames, bound8 at 910 cycles against 911.55, r1 at 92 cycles, and 9 (r3_512) and 8 (r3_1522) backhaul
frames dropped as unplaceable. WORDS_LOST reads 0 in every case without a trunk_tx reset.

## Not run

The other 24 cases were not run again on 4574800; its change is confined to the admission of the downlink buffer,
which the rerun cases exercise. Coverage over every case, the gate-level smoke test and the four-state run were not
done. CI, run on a clean clone of the tree, is recorded in the README.
