# Run 18: accesses in the first cycles after each reset, and the trace comparison

Tree: the testbench of commit 9f2f473 on the RTL of 1bb25ec, which this run leaves unchanged. Cases were run at
most two at a time, with `--jobs 2`, while other jobs loaded the machine.

## First cycles after a release

The testbench now watches every crossing FIFO at the release of either side and logs the first cycle (FIRST), the
end of the clear handshake (OPEN) and the first transfer (XFER). The decoder's accesses are logged (REGISSUE) with
the core edges since the target's domain left reset, and are checked against the rule of the interface
description: refused at the first two edges, served from the third. In reset_domains a read of each held domain's
unit is put to the decoder in the cycle after the release write by forcing the idle host bridge's request lines.

```
PASS reset_domains (1017 s)
PASS short (221 s)
PASS reset_core (584 s)
```

The forced reads landed at core edge 2 (rgmii_rx 1, trunk_rx) and 1 (trunk_tx, hram) and were refused with status
0x01; the host reads that follow land at edge 13 or 14 and are served. After the core reset, the SCRATCH read that
waited at the USB side is issued at core edge 12 on both boards and returns 0. No transfer was accepted in a first
cycle or while a handshake ran. The other figures are in the specification, Resets, First cycles after a release.

| | before | after |
|---|---|---|
| first access to a held domain's unit | about 21 core cycles after release | core edge 1 or 2, refused |
| first host access after a held reset | about 21 core cycles | edge 13 or 14, served |
| crossing FIFO sides checked at release | none | all 24 per board, every case |

A copy of the tree whose crossing FIFO ignores the clear handshake on the write side (`wr_blocked` tied low, and
the FIFO's own compare check removed so that it does not stop the run first) fails short with 101 errors, starting
at power-up:

```
FAIL short (229 s)
    testbench: fap_tb_top.g_board[0].u_top.u_host_bridge.u_command.u_release_watch: write side ready during its reset handshake
```

A copy whose decoder never sees the trunk transmit unit in reset (`unit_in_reset[UNIT_LVDS_TX]` tied low), run on
a shortened reset_domains with the trunk_tx reset alone, fails the decoder check at the access during the reset and
at the read behind the release (the double space in the message has since been removed):

```
ERROR 520716.800 register access to unit 11 of a 0 core edges after domain 10 left reset was  served
ERROR 521077.034 access a during_a_trunk_tx: status 00, expected 01
ERROR 544678.400 register access to unit 11 of a 1 core edges after domain 10 left reset was  served
```

Not covered: no access lands on edge 3, the first served one, and no case forces a frame word or a FIFO transfer into
a first cycle. The watch sees a transfer offered there only on the rgmii_tx transmit FIFOs, the hram record and
command FIFOs and the trunk_rx token FIFO. r4 was not run with the watch.

## Trace comparison

`make tb-trace-compare` runs the saturated acceptance run three times with the probe's trunk dump on: trace capture
on, capture off, and the HyperRAM domain of both boards held in reset from 4 µs before the traffic start until the
counters are read. The dumps hold every core cycle's trunk word as the cycles where the word changes.

```
PASS trace_compare.trace_on (763 s)
PASS trace_compare.trace_off (769 s)
PASS trace_compare.hram_reset (806 s)
hram_reset: board a lost 4199 trace records
hram_reset: board b lost 1279 trace records
trace_on: board a wrote 263 trace bursts to the HyperRAM
trace_on: board b wrote 81 trace bursts to the HyperRAM
board a: trace_on 16918 trace_off 16918 hram_reset 16918 word changes
board b: trace_on 15637 trace_off 15637 hram_reset 15637 word changes
PASS trunk words equal in trace_on, trace_off, hram_reset
```

Board A sent 4,200 frames on the trunk and board B 1,280, over 50,477 core cycles. With the HyperRAM held, the
trace counted 4,199 and 1,279 records lost, and not one trunk word moved. A copy of the hram_reset dumps with one
word of board B moved one cycle later (cycle 20740) fails:

```
b: .../trace_compare.trace_on and .../planted differ at change 7820: 20740 01f0... against 20741 01f0...
FAIL trunk words equal in 3 runs
```

The three runs take about 13 minutes each on this machine, so the target needs about 30 minutes with two side by
side after a 6-minute build. The trace_on run captures but does not read the trace back; the readout check stays in
accept and trace.
