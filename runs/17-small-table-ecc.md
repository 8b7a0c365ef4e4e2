# Run 17: codes on the small tables, and the wider ECC case

The descriptor queues, the queue manager's two link copies and its descriptor rings were SRAM macros in silicon with
no code (design review R17). They now carry a (72,64), a (15,10) and a (72,64) code, and an uncorrectable link or
ring entry makes the queue manager drop its queued frames and build the free list again. The injection registers
take a word position, and the ecc case grew from 14 injections on board A to 36 on both boards.

## Units alone

`make ooc-qm ooc-client`, core clock at 52 MHz, routed. LUT-equivalents count LUT4 + 2 CCU2C + 2 DPR16X4 of the
yosys statistics, as in runs 08 and 12. The figures before come from the RTL of accb55e, synthesized the same way.

| Unit | Commit | LUT-equivalents | FF | EBR | Fmax (target) |
|---|---|---|---|---|---|
| Queue manager | accb55e | 5,685 | 2,931 | 36 | 72.79 (52) |
| Queue manager | 2b661d9 | 7,129 | 3,005 | 36 | 64.37 (52) |
| Client port receive | accb55e | 1,825 | 825 | 9 | 84.66 (52) |
| Client port receive | 2b661d9 | 2,234 | 887 | 9 | 62.15 (52) |
| Client port receive | 6b8f944 | 2,235 | 887 | 9 | 63.91 (52) |

Both units meet their target. The queue manager's worst path ran first from the ring read through the stamp
completion into the next-frame register (55.33 MHz). The completion moved to the head load, where it costs a
27-bit compare per queue, and a failed allocation link now blocks only the data write, not the free count:

```
Info: Max frequency for clock 'clk': 64.37 MHz (PASS at 52.00 MHz)
```

The client port's worst path runs from the descriptor memory through the (72,64) corrector and the arrival adder
into the head register (62.15 MHz on 2b661d9). Commit 6b8f944 lets the free pointer take the commit pointer
whenever no descriptor is left, so that the words of a backhaul frame dropped for its descriptor are not held until
the port's next frame. Each client port grew by about 400 LUT-equivalents, mostly the corrector (174
LUT4 alone) and the encoder, so the eight ports add about 3,300 and the queue manager about 1,450.

## Whole device

`make synth pack` on 2b661d9 packs and passes its check. The codes add about 4,900 LUTs to the packed design, in
line with the units alone, and no EBR:

| | accb55e | 2b661d9 |
|---|---|---|
| LUTs after packing (TRELLIS_COMB) | 59,505 (71%) | 64,367 (76%) |
| FF | 32,442 | 33,020 |
| EBR | 146 | 146 |

`make pnr SEED=1` on the same netlist (committed flow, router1) routes in 1,884 s of router time on a shared
machine, and every clock meets its target:

```
core_clk                        51.92 MHz  target   39.06  PASS  (routed)
trunk_rx_clk                   105.01 MHz  target   85.73  PASS  (routed)
88 crossing and I/O delay bounds, the longest <async> -> +rgmii_tx_clk 17.10 ns
pnr summary: routed, 0 clocks failing
```

Seed 1 of accb55e gave 52.12 MHz on the core clock. Seeds 2 to 4 were not run.

## Testbench

One Verilator build per folder, two cases side by side:
`FAP_TB_BUILD=... python3 scripts/run_tb.py run CASE --jobs 2`.

```
PASS short (332 s)
PASS r9 (733 s)
PASS r2 (365 s)
PASS ecc (1645 s)
```

short, r9 and r2 ran on the RTL of 2b661d9, ecc on the same RTL with the case of 65bc9a0. All four ran again on
the RTL of 6b8f944 and pass:

```
PASS short (249 s)
PASS r9 (544 s)
PASS r2 (209 s)
PASS ecc (1233 s)
```

 All 36 injections of ecc
end as specified: 19 frames intact, 6 stomped, 6 dropped in a queue manager (4 of them by a rebuild), 2 dropped
for their descriptor, 2 sent as bad frames on the wire and 1 discarded for its FCS with no counter moved. The
table and ring counters at the end, with the stomp counts:

| Counter | A | B |
|---|---|---|
| LINK_CORRECTED, LINK_UNCORRECTABLE | 2, 3 | 1, 1 |
| RING_CORRECTED, RING_UNCORRECTABLE | 1, 1 | 1, 1 |
| DESC_CORRECTED, DESC_UNCORRECTABLE of port 6 | 1, 1 | 0, 1 |
| DESC_UNCORRECTABLE of port 2 (fronthaul, frame sent) | 1 | 0 |
| STOMPED | 4 | 2 |
| DROP_ERROR of the trunk receive unit | 2 | 4 |

A first run of the new ecc case failed with 17 errors, all of one kind:

```
testbench: command line 253: 70000.0 ns after the traffic start reached only at 72437.2 ns
```

Both boards' register accesses go through one command stream at about 0.6 µs each, so two events of one slot armed
at the same time ran late. Every injection check of that run passed. The case now arms one event of a slot at 64 µs
and the other at 70 µs, and one more background burst keeps the drain after the last check.

The ecc case rebuilds the queue manager only with its target queued. A new case, rebuild, holds four 1000-byte
frames of port 4 behind staggered 512-byte fronthaul and starts a rebuild from a double flip into the allocation
link read of the fifth. On 6b8f944, with the scoreboard of this commit:

```
PASS rebuild (332 s)
```

DROP_4_UNCORRECTABLE ends at 5 and LINK_UNCORRECTABLE at 1, the sixth frame, which arrives after the rebuild,
leaves on the trunk, and all 320 fronthaul frames match the model.

## Not run

The other 17 cases of `make tb-all` before rebuild, the planted faults (`make mutants`), place and route of 6b8f944 and of seeds
2 to 4 were not run. The silicon form of `fap_mem_sdp` (flops at 4,096 bits or less) was only linted on its own with
a stand-in macro, because no flow defines `FAP_SILICON`. No case starts a rebuild with frames queued in more than one
queue, so the drop walk from one queue to the next with frames in both is untested.
