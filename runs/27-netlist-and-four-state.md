# Run 27: the synthesized netlist in the two-board testbench, and the four-state run of the whole top

Tree: the RTL of 150d7ce, which this run leaves unchanged, with the pin-level mode of the testbench, `mk/netsim.mk`
and the four-state bench added on top. The four-state figures come from the bench of 29e864a (`make four-state` ran
on d1443af), and the netlist figures from the models and scripts of ce9c249, which f7834a7 leaves unchanged. The machine was shared with other jobs throughout (load average 30 to 35 on
15 cores), so every wall time below is long.

## Four-state run

`make four-state` converts the RTL with `read_slang`, `proc`, `bwmuxmap` and `write_verilog`, compiles it under
Icarus 13 with `tb/fap_tb_fourstate.v` and runs one board at rest until 5 µs after its last domain release.
`bwmuxmap` is needed because `write_verilog` leaves `$bwmux` cells as instances that Icarus cannot resolve.

The first attempt held the reset pin low from time zero and released it at 500 ns, before either PLL had locked.
Most outputs then stayed unknown for the whole run:

```
SIGNAL rgmii_tx_ctl[0] rgmii_tx 5710 5710 2636.137
SIGNAL mdc core 5674 5674 2672.137
SIGNAL lvds_tx_p[0] trunk_tx 5279 4871 3475.137
SIGNAL hram_rst_n hram 5706 5706 2640.137
SIGNAL led[3:1] core 5674 5674 2672.137
```

The cause is in the simulation, not the design. The asynchronous reset input of every reset synchronizer is the pin
ANDed with a PLL lock, and the PLL model drives its lock low at time zero, so the only falling edge comes in the
first time step, before the flops' processes wait on it. The synchronizers of domains whose clock starts only at
lock then leave reset from X, never through 0, and the flops behind them are never reset. On the device every flop
starts at its configured value, and in silicon the reset is a level, so neither sees this. The bench now keeps the
pin high at start and pulses it low from 4 µs to 5 µs, after both PLLs have locked, and counts a release only when
a domain leaves reset after the pulse began.

With the pulse, no output or pad enable is unknown at any sample after its domain's release:

```
every domain released at 5782.1 ns
  rgmii_tx  released at   5020.000 ns
  hram      released at   5020.000 ns
  usb       released at   5041.465 ns
  core      released at   5052.000 ns
  board     released at   5052.000 ns
  trunk_tx  released at   5523.333 ns
  trunk_rx  released at   5781.667 ns
87 signals, 491481 samples
four-state check passed
```

| | pin low from time zero | pin pulsed after lock |
|---|---|---|
| signals with unknown samples after release | 66 of 87 | 0 of 87 |
| samples checked | not kept | 491,481 |
| simulated time | 8.3 µs | 10.8 µs |

`make four-state-planted` removes the reset of mdio_oe from a copy of the MDIO master (`fap_mdio.sv`) and runs the
same flow. The check fails on exactly the two signals that the flop drives, and on nothing else:

```
caught signal mdio: 5731 of 5731 samples unknown, the first at 5052.137 ns
caught signal mdio_oe: 5731 of 5731 samples unknown, the first at 5052.137 ns
planted unknown caught
```

`make four-state-logs` runs the check on its example log, which passes, and rejects a missing log and ten bad
cases, each the example with one sed edit (`tests/cases/fourstate/`): empty, no RUN line, no END line, a time-limit
line, an unparsed line, a missing signal, a domain never released, a domain reset again, too few samples and one
unknown sample.

Times: the conversion takes 6 s, the Icarus compile 5 to 13 minutes depending on the load, and the run 28 s
(10 s of CPU). `make four-state-planted` took 17.0 minutes.

Not covered:

- The board is at rest. No frame, register access or MDIO frame runs, and the HyperRAM controller waits 150 µs
  after reset, so no HyperRAM transfer starts. Outputs are known in their idle state only.
- Memory words start as X in the converted RTL. Nothing reads a memory in this run, so this says nothing about
  reads of unwritten words.
- The converted RTL is more pessimistic than the SystemVerilog: an `if` on X takes the else branch in the RTL, while
  the mux that `proc` writes for it passes X. It is closer to the hardware for that reason.
- The 25 MHz oscillator, the PHY clocks and the USB clock have no drift, and the trunk is looped back with no skew.
- A reset held from power-on is not simulated, for the reason given above.

## Netlist smoke test

`make netlist-smoke` writes the netlist from `build/synth/fap_top.json` (81 MB of Verilog, 91,315 cells: 50,741
LUT4, 35,231 TRELLIS_FF, 4,278 CCU2C, 712 TRELLIS_DPR16X4, 152 DP16KD, 17 three-state drivers and the kept
primitives), builds the two-board testbench on it with `FAP_TB_PINS` and runs short.

Three problems had to be solved before it built and ran:

- Verilator rejects the Yosys TRELLIS_IO model ("Unsupported: tristate in top-level IO: 'T'") because of its test
  for Z on T, so `sim/ecp5/TRELLIS_IO.v` takes its place. The Yosys `cells_sim.v` includes `cells_ff.vh` and
  `cells_io.vh` twice, so MODDUP is turned off for the build.
- At -Os the C++ file that holds the testbench root took over an hour of wall time without finishing, while the
  other half of the netlist compiled in 33 minutes. At -O1 the whole C++ compile took 15 minutes (10.8 minutes of
  CPU), so the build now passes OPT_FAST and OPT_GLOBAL of -O1.
- The first run of short on the netlist delivered no frame at all. Links trained and registers answered over USB,
  but board A's uplink sent 4 of its 69 good fronthaul frames, and board B counted each of them as a miss of its
  destination table:

```
REGR a client0.frames 1010 00 00000015 884182.808
REGR a trunk_rx.frames 4100 00 00000004 987329.713
REGR a trunk_rx.miss 4118 00 00000004 991146.266
REGR a uplink.fronthaul_frames 2010 00 00000004 992446.227
FAIL short at pin level (811 s)
    135 errors in 811 s
    fronthaul frame 0 of a0 was not delivered
```

The cause was the cell library, not the design. The DP16KD of the Yosys `cells_sim.v` declares the ports and
parameters and has no body, so every block RAM of the netlist read 0. `sim/ecp5/DP16KD.v` now models the block RAM
in the modes that synthesis used here: 98 memories at width 36 in the pseudo dual-port mode, 32 at width 9 and 22
at width 18, all NOREG, 54 of them READBEFOREWRITE, with synchronous or asynchronous output reset.

`make netlist-bram` checks the model first. It synthesizes `tests/cases/netsim/bram_modes.sv`, which holds one
memory of each shape (512 x 36 with four byte enables, 2048 x 9 with a separate read port, 1024 x 18 with byte
enables and an asynchronous output reset), and compares the netlist with the RTL over 40,000 cycles of random
accesses. It passes with 0 mismatches, and a copy of the model that treats READBEFOREWRITE as NORMAL fails at
cycle 4.

With the model, short passes on the netlist of both boards, with the same deliveries as the RTL run of the same
tree:

```
PASS short at pin level (866 s)
    0 errors in 866 s
```

| | netlist, empty DP16KD | netlist, DP16KD model | RTL, same testbench |
|---|---|---|---|
| result | FAIL, 135 errors | PASS | PASS |
| frames delivered at the PHYs | 0 | 274 | 274 |
| frames lost in the stopped-clock window | not reached | 15 | 15 |
| drops counted, missing frames | 0 delivered, all missing | none | none |
| wall time of the run | 811 s | 866 s | 268 s |

The planted netlist inverts the LUT in front of `txd_rise[2]` of RGMII port 2 (INIT ccce to 3331). The same run
fails with 122 errors, all at port 2 of either board, where the preamble bits change from 0x55 to 0x51:

```
FAIL short at pin level (815 s)
    122 errors in 815 s
    testbench: phy a2: transmit frame without 7 preamble bytes and SFD (74 bytes, 51 51 51 51 51 51 51 d1 06)
    testbench: phy b2: transmit frame without 7 preamble bytes and SFD (171 bytes, 51 51 51 51 51 51 51 d1 06)
```

The good and the planted build and run were the two steps of `make netlist-smoke` and `make
netlist-smoke-planted`, run by hand side by side. Each build took 23 minutes (about 15 to read the netlist and
write the C++, 8 to compile it at -O1), and each run of short 14 minutes, so `make netlist-smoke` takes about 40
minutes after synthesis (8.5 minutes) on this machine under this load. The RTL testbench was built and short run
again on the same tree to show that the pin-level mode leaves the normal build unchanged.

Checks of short at pin level:

- kept: every frame received at each PHY model (content, FCS, destination, no duplicate, order within each flow),
  every frame meant for delivery delivered or lost in a stated window, the drop, error and miss counters read over
  USB against the frames sent, register accesses and the raw host exchange with their answers, and every error
  raised by the PHY, USB host, HyperRAM and cable models;
- left out: the uplink against the scheduler reference model (ingress and egress cycles, trunk order and
  content), the trunk word dump and trunk_tx_valid at the core boundary, the domain reset edges and the decoder's
  accesses around a release, the crossing FIFO watches and the clock gate watches.

Not covered:

- The netlist runs without delays, so nothing here checks timing. Its flops start at their reset values, as the
  configured device does, so it says nothing about unknowns either.
- The fronthaul egress cycles and the scheduling decisions are not compared with the model at pin level. A netlist
  fault that only moves a frame in time, without changing what reaches a PHY or a counter, would pass.
- Only short was run. reset_core and reset_domains cannot run at pin level, and no other case was tried on the
  netlist.
- The DP16KD model covers the modes that synthesis uses here. Output registers, chip select decoding and mixed
  widths between 1, 2 or 4 and 9 or more are not modelled.
- `make netlist-smoke` was then run from make on d25e46d and passed (`PASS short at pin level (808 s)`, 13.5
  minutes in all), but Verilator found its inputs unchanged and skipped the C++ build, so that run did not time a
  fresh build. `make netlist-smoke-planted` was not run from make; its steps were run by hand as described above.
- The planted net is named as synthesis named it. A synthesis that names it differently makes the plant step fail
  with "0 LUT4 cells drive", so the target then fails and NETSIM_PLANT_NET must be set again.
