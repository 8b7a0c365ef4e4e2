# Run 50: the crossing check's payload rule

Tree: the RTL, constraints and flow of release 3.0 (the RTL of 9e9eefb is that of 63ef8ba) with the crossing check
of this run. The machine was shared with four routed seeds and testbench runs (load 11 to 12 on 15 cores), and
every run below used at most two cores at nice 15.

## Cause

`scripts/crossing_report.py` took every capture pin fed from another clock for payload unless its port was a reset
or its net name marked a synchronizer flop, and passed a payload on its delay alone. A level launched on
`trunk_rx_clk` and taken straight into an ordinary core flop was therefore a payload row under its bound, and the
report gave 0 misses. The check could not fail for the commonest crossing fault, and the "met, no miss" of the
release table rested on names.

## Fix

`flow/crossing_paths.py` now records, for every capture pin, the evidence in the netlist that holds its data still
behind every launching cell of the launch clock, or the first launching cell without any. Two structures count, the
LUT RAM of a crossing FIFO with its two Gray pointers in a loop, and a handshake register that changes with a flag
synchronized to the capture clock, whose answer comes back through a synchronizer, taken under the flag's
synchronizer. Synchronizers are found by structure, not by name. The report makes a payload without evidence, or
with evidence for other clocks, a miss. The rule and its depths are in *Hand-off*, Clock crossings.

CI checks the report on a new excerpt and on bad inputs that now hold seven planted faults, among them the level
above (`u_lvds_rx.link_up_q`) and a FIFO record carrying another crossing's evidence. It also synthesizes and packs
`tests/cases/crossings/crossing_case.sv`, a `fap_async_fifo`, a `fap_lvds_reg_cross` and one level taken into the
core without a synchronizer, and runs `crossing_paths.py` on it, which must give that one miss and no other.

```
MISS payload u_lvds_rx.link_up_q_TRELLIS_FF_Q takes u_lvds_rx.u_train.up_TRELLIS_FF_Q from posedge trunk_rx_clk with nothing to hold it still
MISS payload link_up_q_TRELLIS_FF_Q takes up_TRELLIS_FF_Q from posedge trunk_rx_clk with nothing to hold it still
```

## Results

| Input | Report before | Report after |
|---|---|---|
| `bad.json`, planted faults | 5 misses of 7, the unsynchronized level passes as payload | 7 misses of 7 |
| `crossing_case.sv`, packed | 0 misses | 1 miss, the unsynchronized level |
| release 3.0, packed, 4,253 capture pins, 121 rows | 0 misses | 0 misses, 3,420 payload pins held (2,924 FIFO, 496 handshake) |
| 8799b3e, routed seed 1, 4,461 capture pins, 142 rows | 208 misses | 208 misses, 3,420 payload pins held (2,924 FIFO, 496 handshake) |

No crossing of the release RTL is flagged by the new rule. The FIFO evidence covers the RGMII, LVDS, host and trace
crossings, and the handshake evidence the register crossing of the trunk receive unit both ways and the trace
snapshot. On the routed seed the worst payload delays are 8.76 ns against 25.60 (trunk receive FIFO) and 8.27
against 11.67 (register crossing to the link side).

The routed seed is of 8799b3e, a later tree whose crossing FIFO clears both pointers asynchronously while both sides
are in reset. All 208 misses there are reset pins of its pointer flops driven from the other side's reset, caught
by the reset rule, which this run leaves unchanged. The report before gives the same 208 on the same records.

```
4461 capture pins fed from another clock, 18 of them from input pads (I/O budgets), 142 rows, 208 misses
MISS reset pin of u_trace.u_commands.wr_gray_TRELLIS_FF_Q driven from posedge hram_clk outside a synchronizer
```

On the packed netlist of release 3.0, 1,000 random pairs of flops for each of four clock pairs were given to the
handshake test and none passed, and no core flop would accept the training's `up` flag.

## Not checked

- The routed seeds of release 3.0 were not run again, so the new rule has not seen their wire delays. The committed
  excerpt is of the packed netlist of release 3.0, whose delays hold cell delays only, and
  `make crossing-excerpt` writes it again from a routed seed.
- The evidence is structural. It shows which synchronizers govern each end of a path, not that the data stays still
  for the whole round trip.
- Gray and level rows are still sorted by the net name of the first synchronizer flop.
