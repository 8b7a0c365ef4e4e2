# Run 24: frame words, FIFO requests and register reads forced into the first cycles after a release

Tree: the testbench of commits ea80816, 4f26c06 and a5744ed on the RTL of 150d7ce, which this run leaves unchanged.
Cases were run at most two at a time with `--jobs 2`, on a machine loaded to about 35 by other jobs, so a build took
about 20 minutes and wall times were two to three times those of run 18. The last two runs were started from a copy
of the built binary with the steps of `scripts/run_tb.py` (prepare, simulate, scoreboard), because `run` starts a
build first.

## What changed

Run 18 left three gaps in the reset tests: no register access landed on core edge 3, the first one served, and no
case put a frame word or a FIFO request into the first cycle of the logic behind a port. The new cases first_cycle
and first_cycle_rx close them on board A. The testbench holds a domain in reset by forcing its SOFT_RESET bit into
the clock unit, so it can choose the core edge of the release, and then:

- waits for a frame in progress at the unit before the release and logs the first cycle of the unit's own reset
  flops with the word seen there (WORDFIRST),
- forces a request onto one FIFO side through its first cycle and clear handshake and logs the cycle in which the
  FIFO is first ready (FFORCE),
- moves the release one core edge per attempt until the third edge after it is a register phase, and issues a read
  of a register with a known value there (EDGETRY, EDGEACCESS).

Every one of these fails the case when it misses its cycle. The decoder issues only in `reg_phase` cycles and the
phase divider restarts with the core, so after a core reset the read is taken at edge 3 and issued at edge 4.

## Cases

| Case | TB commit | Result |
|---|---|---|
| short | ea80816 | 0 errors, 878 s |
| reset_core | ea80816 | PASS, 3164 s |
| first_cycle, all 8 RGMII receive ports (before the split into first_cycle_rx) | ea80816 | no error up to the last port's release; stopped at 573 µs of traffic to free the slot, no scoreboard result |
| first_cycle, trunk_tx to core | 4f26c06 | no error up to the core's read; then hung, see below; no scoreboard result |
| first_cycle_rx (case of e757b35) | 4f26c06 | PASS, 0 errors, 770 s |
| scratch copy of first_cycle with the core and rgmii_tx only | a5744ed | FAIL, 3 errors, 584 s, see below |
| reset_domains | | not run in this round |
| first_cycle as committed | | not run whole in this round |

What each forced event gave on board A:

| Domain | Frame word in the first cycle | FIFO side forced, first ready cycle | Read, attempts, edge, value |
|---|---|---|---|
| rgmii_rx 0 to 7 | RX_CTL high at each port, 57 to 81 ns after the release | port 1 receive write side, 13 | bridge STATUS, 1 attempt each, edge 3, 0xP0000020 |
| rgmii_tx | data word waiting at a transmit FIFO, the reset asserted inside the frame | none | bridge 0 STATUS, 1 attempt, edge 3, 0x5D (bit 6, transmit FIFO flushing) |
| trunk_tx | data word at the transmit FIFO | transmit read side, 11 | CONTROL, 4 attempts, edge 3, 0 |
| trunk_rx | B's uplink inside a frame | receive write side, 11, 89 µs after the release once training ended | STATUS, 8 attempts, edge 3, 0x4 (link down, core_flush) |
| hram | none | readout response write side, 12 | trace CONTROL, 1 attempt, edge 3, 1 |
| usb | none | command write side 9, response read side 9 | SCRATCH, 4 attempts, edge 3, 0x5CA1AB1E |
| core | RX_CTL high on port 1 | write sides of trunk transmit 7, port 0 transmit 6, readout command 7, host response 7 | SCRATCH, taken at edge 3, issued at edge 4, 0 |

```
WORDFIRST a 10 1 trunk_tx_at_the_transmit_FIFO_input 146122.333
FFORCE a trunk_tx_rd open 11 0 146227.343
EDGEACCESS a edge_a_trunk_tx 10 3 3 5004 00 00000000 160140.800
FFORCE a trunk_rx_wr open 11 0 443161.695
EDGEACCESS a edge_a_trunk_rx 11 7 3 6000 00 00000004 471232.000
EDGEACCESS a edge_a_rgmii_rx1 3 0 3 8100 00 10000020 213081.600
```

No forced request was taken before its handshake ended, no read was refused, and every read returned its known
value. The RGMII receive STATUS read on edge 3 still shows bit 5, the receive FIFO flushing, because the handshake
ends at cycle 13 of the 125 MHz side, after the decoder's third edge.

The first run of the second half hung at the core. The edge access waited for a register phase before it moved the
release, but the phase divider is held in reset with the core, so that phase never came. The core release is now
not aligned (its phase is fixed by the reset), and the attempts were raised from 8 to 16 after trunk_rx needed all
eight: its clock comes from the far board, so the release latency does not step with the attempt number as it does
for the clocks of the local PLLs. A scratch copy of first_cycle with the core and rgmii_tx events alone was then run
on commit a5744ed.

The scratch run failed on three counts:

```
testbench: command line 335: 90000.0 ns after the traffic start reached only at 93219.9 ns
fronthaul frame 6 of a1 was not delivered
a: 3 destination misses after the core reset, 4 to 5 frames from b lost
```

The first is the scratch schedule. The core event, with the configuration written again, takes about 75 µs, and
first_cycle now starts rgmii_tx at 640 µs instead of 600. The second is a 1522-byte frame that started before port 1
was enabled again and was dropped whole as DISABLED. The scoreboard now allows a frame that overlaps the core event,
and the stored run no longer reports it. The third is not explained. The event resets the core a second time, 5 µs
after the first release and before the board is configured, which also clears the miss counter. The scoreboard now
checks the counters from the last release, and the stored run still shows one frame of board B lost after it that
the trunk receiver did not count as a miss. The likely cause, not yet confirmed, is the order of the configuration
writes: port 5's destination entries were written at 187 µs and its enable only at the end, about 200 µs, so B's
frame for port 5 that left at 194.8 µs was a hit (TRUNK_RX forwarded 15) and was then dropped for a disabled port
without a counter that the check reads. reset_core writes the configuration in the same order and can meet this by
chance. The core event of first_cycle will fail on this until it is settled.
With the new scoreboard, reset_core and first_cycle_rx still pass on their stored runs.

## Planted faults

Each check was run once on a scratch copy with a fault planted, none of them committed. The runs were stopped once
the error lines were in the log.

A crossing FIFO whose write side is ready in its first cycle (`wr_blocked` held low in that cycle, the FIFO's own
compare check removed), with a forced request on the USB command FIFO:

```
ERROR 132655.354 fap_tb_top.g_board[0].u_top.u_host_bridge.u_command.u_release_watch: write accepted in the first cycle after reset
ERROR 132772.027 a usb_command_wr: forced request taken during the clear handshake
```

A decoder that issues one register phase late, and an RGMII bridge whose receive logic leaves reset 128 cycles
after its synchronizer, with 200-byte frames at half rate on port 1:

```
ERROR 159704.049 a domain 3: no frame word in the first cycle of rgmii_rx_1_at_RX_CTL
ERROR 166080.000 a edge_a_rgmii_rx1: access issued at core edge 7 after the release of domain 3, not 3
```

A decoder that refuses an access for one core edge more than its synchronizer (a third flop on `unit_in_reset`),
with a read at edge 3 of the hram domain:

```
EDGEACCESS a edge_a_hram 12 3 3 7000 01 00000000 147929.600
ERROR 147929.600 a edge_a_hram: access at edge 3 refused with status 01
```

The decoder watch of run 18 does not see this fault, because it takes the decoder's own view of the unit's reset.

## Before and after

| | Run 18 | This run |
|---|---|---|
| register read on the first served edge | none | every domain of board A, edge 3 (edge 4 after a core reset) |
| frame word in the first cycle of the logic | by chance only | timed and checked for every port of board A |
| FIFO sides with a request in their first cycle | rgmii_tx, hram record and command, trunk_rx tokens (traffic) | also 10 forced sides, at least one per domain pair |

## Not covered

- reset_domains was not run on this testbench, and first_cycle as committed has not completed a run. The machine
  was loaded to about 35 throughout, a build took 20 minutes and a case 30 to 50.
- The rgmii_tx frame word and the core read were seen only in the scratch copy, whose core event fails the miss
  count above.
- trunk_rx needed all 8 release attempts that the testbench then made. The limit is now 16, which no run has used.
- The core side of the trunk receive FIFO and of the RGMII receive FIFOs is not forced. Their requests are tied to
  other nets (a pop that also returns a token, a read request that is the FIFO's own valid), so a force would
  change more than the request.
- A forced write request is withdrawn in the cycle before the FIFO would take it, so the FIFO is shown ready after
  the handshake rather than taking a word. Read sides are empty after the clear, so they are shown to end the
  handshake with nothing to read.
- The trunk receive frame word is judged from the far board's uplink at the same instant, not from the lanes, which
  lag it by the cable and the far bridge.
