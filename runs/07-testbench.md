# Run 07: two-board testbench, every case

Tree: commit a399b59. Command: `python3 scripts/run_tb.py run --list all --parallel 6` (Verilator 5.046,
`--binary --timing`, marker period shortened to 128 blocks in simulation only).

```
PASS models (10 s)
PASS ref_model (1 s)
PASS short (202 s)
PASS accept (2257 s)
PASS r1 (200 s)
PASS r2 (210 s)
PASS r3_512 (404 s)
PASS r3_1522 (397 s)
PASS bound8 (279 s)
PASS r4 (2160 s)
PASS r5 (469 s)
PASS r8 (299 s)
PASS r9 (443 s)
PASS downlink (527 s)
PASS trace (774 s)
PASS reset_core (505 s)
PASS reset_domains (915 s)
PASS slip (416 s)
PASS bursty (380 s)
PASS bunching (361 s)
PASS ecc (729 s)
21 passed, 0 failed
```

The fifteen cases of run 04 give the same figures as there: the acceptance pair equal in every fronthaul egress
cycle with 4,000 backhaul frames against none (worst delay 570 cycles, bound 721.31), bound8 at 910 cycles against
911.55, and 9 of 10 (r3_512) and 8 of 8 (r3_1522) backhaul frames of 1000 bytes dropped as unplaceable with no other
drop.

| Case | Result |
|---|---|
| reset_core | a core reset alone on each board in mid-traffic; the waiting register access is answered after it, the board is configured again and traffic resumes; the frames lost after the release equal the disabled and miss counts; no link retrains |
| reset_domains | rgmii_rx of one port, rgmii_tx, trunk_tx, trunk_rx, hram and usb reset in turn on board A; each unit answers with an error status during its reset and normally after it, the core throughout; the trunk links come back in about 150 and 95 µs |
| slip | three one-bit lane slips on running links, one on an idle trunk and two under fronthaul of zero IQ samples; each link drops at the first poll with 16 check failures, retrains in 84 to 110 µs and counts one retrain; no wrong frame delivered |
| bursty | four fronthaul ports sending 3 x 1200 bytes per 89.28 µs symbol and 1,306 backhaul frames taking 40.9% of the trunk cycles, under half of the 86.9% that fronthaul leaves free: no drop, worst fronthaul delay 576 cycles against 721.31 |
| bunching | eight fronthaul ports each way with a late 1522-byte frame followed at once by the next: worst delay 906 cycles against 911.55, no drop in the far downlink buffer |
| ecc | 14 injections into the ingress buffers of a fronthaul and a backhaul port, the hold line, the queue manager's buffer and the downlink buffer: every single and cross-code flip corrected and counted once, every double counted once and the frame stomped, dropped or sent as a bad frame as specified |

The first run of reset_domains, on the RTL before commit a399b59, failed. A reset of the rgmii_tx domain reached the
RGMII transmit DDR cells through their asynchronous reset, so TXD and TX_CTL changed 0.4 ns after a TXC edge and
the PHY models reported a hold violation. The cells now have no reset, and the transmit logic presents idle on its
own registers, which the cells take on the next TXC edge.

Not run: a coverage measurement, the gate-level smoke test and the four-state Icarus run of the whole top.
