# Run 08: the changed units alone, out of context

Tree: commit 5760a45. Flow as in run 05: `make ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk`, yosys
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`
with each clock a third above its device frequency. Routed figures, LUT-equivalents = LUT4 + 2 CCU2C + 2 DPR16X4.

| Unit | LUT-equivalents, run 05 | now | FF | EBR | Fmax, routed (target) |
|---|---|---|---|---|---|
| Client port receive | 1,917 | 1,844 | 825 | 9 | 80.7 MHz (52) |
| RGMII bridge | 962 | 997 | 648 | 0 | core 110.0 (52), rx 179.6 (166), tx 195.2 (166) |
| Uplink | 7,043 | 5,902 | 2,738 | 9 | 72.6 MHz (52) |
| Queue manager | 6,351 | 5,688 | 2,931 | 36 | 74.4 MHz (52) |
| Trunk receive, downlink, client transmit | 15,142 | 11,819 | 8,241 | 23 | 52.3 MHz (52) |

- The uplink lost about 1,100 LUT-equivalents when the read mux merged the ingress words with an OR (commit 4540817).
- The trunk receive unit moved its counters into one bank and its destination table into a block RAM CAM
  (commit 7c0d528), then took back about 500 for the page accounting by class and the injection register. It passes
  by 0.3 MHz on seed 1; a run on seed 2 of the same RTL reached 59.0 MHz. Its worst path runs from the write stage's
  framing flops through admission into the page counters.
- The RGMII receive logic now meets its target with room. Its FIFO write and the transmit queue's load are one or
  two LUT levels from registers (commit a399b59).

The LVDS bridges, the register decoder, the host bridge, the trace and the HyperRAM controller did not change and
keep their figures of run 05.
