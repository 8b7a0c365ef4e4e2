# Run 15: destination table updates under a lookup in every cycle, class changes of a downlink destination

## Destination table

The update engine read the CAM slices only in cycles without a lookup, so a start word in every cycle held an update
off for good. It now reads a mirror of the slices (6 more EBR) and never waits for a lookup, and the search moves on
after each update, so one entry written again and again cannot hold back the others. The two-board testbench cannot
make a start word in every cycle, because the far uplink sends no frame shorter than two words, so
`make unit-lookup` runs the table alone.

```
lone commands: 200, every one seen after 7 cycles
stress: 40000 cycles with a lookup in each
full round 0: entry 0 reached lookups after 315 cycles
lookups checked: 51189, worst lone 7, worst full round 315 (bound 348)
PASS
```

The same bench on the engine of 1bb25ec never sees an entry arrive (`FAIL 6134 errors`, latency -1 in every full
round). The case table_update rewrites entries of board B every 4 µs under 64-byte frames on all eight ports
(3,800 frames): every frame forwarded, no miss.

## Class change

A class write to a port with downlink frames queued was accepted, and the 12-page reserve then held only once the
frames of the old class had left. The downlink now drives a ready flag per port into the client port's quiet status:
no page charged to the port and, for a backhaul port, a shared charge of at most 104 − 12 F pages.

| Case | 1bb25ec | 6465a5b and later |
|---|---|---|
| class_change, write at 60 µs with B3 frames queued | accepted (error: expected 01) | refused |
| class_change, write at 330 µs with the pool full | accepted (error: expected 01) | refused |
| class_change, write at 480 µs after the caps drop | accepted | accepted |
| class_change, fronthaul of mixed lengths to B3 | 1 frame dropped as no room | 1 frame dropped as no room |
| class_change_1200, 1200-byte fronthaul to B3 | not run | no drop |

class_change still fails on the RTL of this run. Its fronthaul mixes lengths (1478, 813, 92, 92, 147 bytes in a
row), and the second 92-byte frame arrives while the 1478-byte frame has 2 pages left to send, so the port holds
7 pages and the frame is refused (`downlink3.no_room` 1). The reserve admits a fronthaul frame only while its port
holds at most 6 pages, and its sizing covers frames of one length. The drop is the same on 1bb25ec, so it does not
come from the class change. class_change_1200 runs the same floods and writes with 1200-byte fronthaul and passes.

## Other cases and units

short, downlink, bunching, r5, reset_core (whose reconfiguration writes every class after a core reset) and ecc
pass on the RTL of 6465a5b. The other 15 cases were not run on it. class_change_1200 with its POOL_STATUS reads passes,
and the reads show the shared pool nearly full while fronthaul reaches B3 under its reserve:

```
REGR b pool_700 4000 00 0071740c 810591.757
REGR b pool_850 4000 00 0070740c 960597.757
REGR b pool_1000 4000 00 006e740d 1110587.090
```

That is 113, 112 and 110 pages charged to a shared pool of 116, with 12 or 13 pages free in the buffer. `make ooc-trunk`, target 52 MHz:

| | 1bb25ec | 6465a5b |
|---|---|---|
| Fmax seed 1 (the make target) | 59.76 | 55.64 |
| Fmax seed 2 | 62.12 | 58.36 |
| LUT-equivalents | 11,859 | 11,820 |
| FF | 8,279 | 8,287 |
| EBR | 23 | 29 |

The worst path on seed 2 is the pre-existing one from the downlink buffer through the ECC corrector into a client
transmitter. On seed 1 it runs from the admission of a start word through the page accounting, which was there
before, although yosys named one of its LUTs after the new ready flag, so the flag may share logic with it. We take
most of the 4 MHz loss to come from placement around the 6 added EBR, but did not try to separate the two. The whole design
synthesizes to 152 DP16KD and packs to 59,543 LUTs and 32,450 FF. Place and route of the whole device was not run.
