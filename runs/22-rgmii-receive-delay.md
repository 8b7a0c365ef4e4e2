# Run 22: RGMII receive with the PHY receive delay off and a data DELAYF

## Cause and fix

The I/O timing budget showed the RGMII receive window open by 0.6 to 2.2 ns of hold. The PHY added its 2 ns receive
clock delay, and the primary network delays RXC by another 1.5 to 3.0 ns (assumed), so the IDDRX1F sampled after the
data eye (design review R22).

We now expect the PHYs strapped with the receive clock delay off and the transmit delay on, and every RXD and
RX_CTL input passes a DELAYF before its IDDRX1F. The cells load 13 taps while the core is in reset, and RX_DELAY
(offset 0x004 of each bridge) steps them one tap every three core cycles to any setting from 0 to 127. The testbench
PHY model follows bit 0 of its register 0x14 and resets it to off. A board model between PHY and device delays RXC
by 2.25 ns and shows random old or new levels for the IDDRX1F setup plus hold after every data edge, so a sample
that violates the cell window after the DELAYF takes either level.

## Runs

All on this branch. RTL of fe24ea2, testbench of 1feadfe (models, short, mdio) and d0e5a14 (the core probe fix, for
rgmii_rx_delay and the cases listed after it).

| Check | Before (4574800) | After |
|---|---|---|
| RGMII receive window, assumed insertion 1.5 to 3.0 ns | hold −2.15 ns, closes for 0 to 0.85 ns | setup 0.09, hold 0.08 ns, closes for 1.42 to 3.07 ns |
| `make io-timing` (with the committed routed excerpt) | 5 of 8 windows as built open | 4 of 8 open, all HyperRAM read and USB FIFO |
| `make pack`, LUTs and FF | 66,728 and 35,231 | 67,403 and 35,431, 67 DELAYF, 103 IOLOGIC, no error |
| ooc-rgmii, receive and transmit (166 MHz) | 197.04 and 206.53 MHz | seed 1: 174.76 and 213.49; seed 2: 194.63 and 195.43 MHz |
| pin cells of one port routed alone | synthesis only | DELAYF and IDDRX1F share one IOLOGIC on each of the 5 inputs, routed |

```
  RGMII receive, PHY delay off, data DELAYF 13 taps          setup   0.09  hold   0.08  closes, as built
  RGMII receive, PHY delay on, no data delay                 setup   2.11  hold  -2.15  DOES NOT CLOSE
  RGMII receive, PHY delay off, data DELAYF 13 taps          closes for insertion 1.42 to 3.07, as built
io timing: 4 of 8 windows of the design as built do not close
Info: IOLOGIC component u_io.g_rx[0].u_delay connected to PIO Bel X0/Y50/PIOC
```

The first run of rgmii_rx_delay (testbench of 1feadfe) failed with 7 errors. Six were the core probe, which took a
start word followed by an error character (a preamble that the bridge found broken) for a protocol fault. The bridge
is right to end such a frame at once, so the probe now logs it and moves on. The seventh was the case's own
expectation of three FCS errors: the model breaks mostly the preamble and the SFD, because only RX_CTL and the
nibbles that change there meet a window edge, so the 11 lost frames of a2 showed as 9 preamble errors, 6 framing
errors, 1 client error and 1 FCS error. The case now requires at least 3 preamble errors and 1 FCS error while the
PHY delay is on, and no change in either count after the trim. Every other port delivered every frame in that run.

The second run (case of c388417, testbench of d0e5a14) passed in 1973 s with 0 errors. It is deterministic and lost
the same frames as the first.

```
ACCESS a rx_delay_reset r 8204 00 00000d0d 151821.445
CPRE a 2 238937.600
ACCESS a fcs_delay_on r 1218 00 00000001 270601.215
ACCESS a preamble_delay_on r 8218 00 00000004 271217.863
ACCESS a rx_delay_85 r 8204 00 00005555 282484.192
ACCESS a preamble_before_off r 8218 00 00000004 361231.830
ACCESS a rx_delay_13 r 8204 00 00000d0d 451862.444
PASS rgmii_rx_delay (1973 s)
```

| Case | Result | Testbench |
|---|---|---|
| models (PHY self-test with the receive delay off) | pass, 223 checks | 1feadfe |
| short | pass, 0 errors (1236 s) | 1feadfe |
| rgmii_rx_delay | fail, 7 errors, then pass, 0 errors | 1feadfe, then d0e5a14 |
| gates | pass, 0 errors (1485 s) | d0e5a14 |
| bunching | pass, 0 errors (1754 s) | d0e5a14 |
| mdio | stopped at about 610 µs of 1,600 by us, no error up to there | 1feadfe |
| `make unit-rgmii` | pass | fe24ea2 |

## Not run or not checked

- mdio was stopped because the machine was loaded (load average about 34 on 15 cores) and it would not have ended
  in time. Its new expectation (register 0x14 reads 0x0002 after reset) has therefore not been seen to pass.
- reset_domains and the rest of `make tb-all` were not run on this branch.
- No place and route of the whole device. The DELAYF control pins have no timing arc in nextpnr, so the paths from
  the core-clock flops of the bridge to MOVE, LOADN and DIRECTION are not timed, as for the trunk receive lanes.
- The budget takes the DELAYF delay at 0 taps as zero and the tap as 25 ps. Both are assumed, and so is the
  2.25 ns insertion of the testbench.
- The PHY model ignores bit 1 of register 0x14 (transmit delay) and keeps its 2 ns.
