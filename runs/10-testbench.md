# Run 10: two-board testbench, every case, after the timing changes

Tree: the RTL of commit 2357e9d (register bus stages, reset changes, lane training reduction, transmit reset
flops), one Verilator build. The 21 cases were run in four batches side by side with place-and-route runs:
`python3 scripts/run_tb.py run CASES --parallel N` with CASES short, reset_domains, reset_core and r4; accept, r1, r2,
r8, downlink, bunching, bursty and r3_512; r3_1522, bound8, r9, r5, ecc and trace; slip, models and ref_model.

```
PASS short (162 s)
PASS reset_domains (855 s)
PASS reset_core (468 s)
PASS r4 (1829 s)
PASS accept (1952 s)
PASS r1 (250 s)
PASS r2 (268 s)
PASS r8 (380 s)
PASS downlink (619 s)
PASS bunching (416 s)
PASS bursty (416 s)
PASS r3_512 (448 s)
PASS r3_1522 (422 s)
PASS bound8 (342 s)
PASS r9 (508 s)
PASS r5 (518 s)
PASS ecc (766 s)
PASS trace (802 s)
PASS slip (463 s)
PASS models (14 s)
PASS ref_model (1 s)
```

21 of 21 pass with the figures of run 07: the acceptance pair equal in every fronthaul egress cycle with 4,000
backhaul frames against none (worst delay 570 cycles on board A, bound 721.31), bound8 at 910 cycles against
911.55, r1 at 92 cycles with no drop, and 9 (r3_512, port 4) and 8 (r3_1522, port 7) backhaul frames of 1000
bytes dropped as unplaceable with no other drop. Register accesses take one cycle more through the stage in front
of each unit; no case depends on that latency. The lane training's new assertion (the late all-lanes-found copy
equals the current value at every action point) held in every case, slip included.
