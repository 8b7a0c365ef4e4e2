# Fronthaul aggregation port

Pre-silicon prototype of the fronthaul aggregation port of a 5G transport switch on one LFE5U-85F-7 (CABGA554).
Eight gigabit RGMII client ports are aggregated into one 10 Gb/s trunk of 18 LVDS lanes at 600 Mb/s each way to a
second board. The core is silicon RTL in SystemVerilog with a 256-bit datapath at 39.0625 MHz, one tenth of silicon
speed. Fronthaul frames are held for a fixed 52 cycles after they arrive, and a look-ahead scheduler places backhaul
frames only into trunk gaps they fit, so fronthaul delay does not depend on backhaul load.

## Test command

```
make test
```

It runs, side by side (`make -j8` with output sync), the Verilator and read_slang lint of the whole top in its
prototype form and in its silicon form (`FAP_SILICON`, with clock gate cells and SRAM macro ports), the pin check
against the Trellis database and its rejected bad cases, the document check, the I/O timing check of the Trellis cell
figures and its rejected bad inputs, the flow checks (the place-and-route summary on a good log and on each bad log,
and a design routed alone whose hold violation the flow must report), the CI cases of the two-board testbench (short
and r9, with the model self-test and the reference-model unit tests), the benches of units alone (RGMII bridge
against a stalling core clock, HyperRAM burst lengths, destination table with a lookup in every cycle, client port
drop strobe, trace record merge), the trunk dump comparison on its good and bad dumps, synthesis of the whole design
with `synth_ecp5 -nowidelut`, packing with `nextpnr-ecp5 --pack-only` and a check that every USB FIFO pin sits in a
pad register, and the planted faults of `tests/mutants.csv`,
side by side, each of which a check must catch. CI runs it through `.ci/run`, which installs the Debian packages it
needs; yosys with read_slang, nextpnr-ecp5, Verilator and Icarus come with the machine image. A run from a clean
clone with an empty HOME took 11.0 minutes on this machine while other jobs shared it (commit c641df0).

Other targets:

| target | what it does |
|---|---|
| `make tb-all` | every testbench case in `tests/cases/tb/` |
| `make tb-accept` | the acceptance pair: identical fronthaul with backhaul idle and saturated |
| `make tb-trace-compare` | the saturated acceptance run with trace capture on, off and with the HyperRAM held in reset; every trunk word and its cycle must be equal |
| `make tb-long` | the full-length cases at line rate, the trunk at 90.4% and the image's marker period, side by side on a testbench build of their own, and the table of their figures against their limits (hours) |
| `make tb-long-check` | the summary of the full-length runs on committed figures and on each bad excerpt, in a few seconds |
| `make tb-coverage` | every case on a build with Verilator line coverage, and the RTL line coverage with each uncovered block |
| `make pnr SEED=n` | place and route of the whole device on one seed with the block RAM floorplan of `flow/floorplan.py`, timing-driven placement and router1; the summary checks every clock of the specification by name and target, and hold |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, the bitstream of seed 1 and a placement picture |
| `make ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host` | each unit alone, out of context, a third faster than its clock |
| `make io-timing` | the I/O cell figures of the Trellis database, a probe route and every margin of the I/O timing budgets; it fails while a window of the design as built is open, as it does now |
| `make lint-silicon` | lint of the silicon form alone |
| `make unit-rgmii unit-hram unit-lookup unit-client-drop unit-trace-merge` | the benches of units alone that `make test` runs |
| `make hold-case-launch hold-case-capture` | the two hold cases routed alone; the capture case is a listed miss of nextpnr (see known issues) |
| `make netlist-smoke` | the short case on the synthesized netlist of both boards, at pin level (`make netlist-smoke-planted` shows it failing on a planted LUT fault) |
| `make four-state` | one board at rest under Icarus from the converted RTL: no output pin or pad enable unknown after its domain's release (`make four-state-planted` shows it failing on a flop without its reset) |

Build products go to `build/`. A stage runs again only when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): the design and the derivation of its figures.
- [Interface](doc/interface.rst): pins, core boundaries, registers, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): findings R1 to R17 with their fixes and covering tests.
- [Prototype map](doc/prototype_map.rst): every silicon memory, clock gate and divider and its prototype form.
- [Pin plan](doc/pin_plan.rst): pins, banks and clock pins, checked against the Trellis database.
- [I/O timing budgets](doc/io_budget.rst): RGMII, trunk, HyperRAM and USB FIFO windows from the Trellis cell figures
  and marked assumed figures, with the margin at each edge.
- [Line coverage](doc/coverage.rst): how the RTL line coverage is measured, the figure and the cause of every
  uncovered block.
- [Run records](runs/): the runs that decided something.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the design: `pkg` formats and the ECC code, `common` crossing, memory and counter cells, `client`, `rgmii`, `uplink`, `trunk`, `trace`, `host`, `top` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `tb/` | the two-board testbench, its models, the scheduler reference model and the scoreboards |
| `tests/cases/` | stimulus and bad inputs written for this project |
| `constraints/` | the LPF |
| `doc/` | specification, interface, design review, prototype map and pin plan |
| `runs/` | records of the runs that decided something |
| `scripts/`, `flow/`, `mk/` | checks, generators and flow settings |

## Status

Figures below name the commit and the run record in `runs/` they come from. Commit db0632a holds every change of
this round but the downlink reserve; 4574800 adds it and is the RTL of the current tree.

| Item | State | Figure | Source |
|---|---|---|---|
| Requirement 1: fronthaul egress independent of backhaul | met in simulation | acceptance pair: every fronthaul egress cycle equal with backhaul idle and with 4,000 (board A) and 1,200 (board B) backhaul frames, and equal to the reference model | db0632a, runs/21 |
| Requirement 2: delay inside the aggregation bound | met in simulation | worst 910 cycles against 911.55 for eight fronthaul ports of 1522-byte frames (bound8); 570 against 721.31 in the acceptance pair | db0632a, runs/21 |
| Requirement 3: no backhaul drop under half the free capacity | met for the bursty eCPRI pattern, open for long frames under staggered fronthaul | bursty: 1,306 backhaul frames, none dropped; 1000-byte backhaul frames: 9 of 10 (four ports of 512-byte fronthaul) and 8 of 8 (seven ports of 1522-byte fronthaul) dropped as unplaceable, no drop on other ports | db0632a, runs/21 |
| Requirement 4: trace never changes a decision | met in simulation | the trace read back through USB and HyperRAM matches the trunk (accept, trace); every trunk word and its cycle on both boards equal with capture on, off and the HyperRAM held in reset (`make tb-trace-compare`) | db0632a, runs/21; 9f2f473, runs/18 |
| Two-board testbench, all 31 entries | 29 of 31 pass on db0632a, the other two pass on 4574800 | models failed to build (its build lacked the design packages, fixed in 33c1855) and class_change dropped one fronthaul frame (the reserve, fixed in 4574800); on 4574800 models, short, reserve_mix, class_change, downlink, bunching and gates were run again and pass | db0632a and 4574800, runs/21 |
| Full-length runs at the stated rates (`make tb-long`) | 3 of 4 at full length and passing; long_min64 ran 14 ms of its 20 ms | every port within 0.01% of line rate at 64 (long_min64), 65 and 1522 bytes; trunk load 90.350% for eight ports of 65-byte fronthaul over 10 ms; trace 11.904 M records/s (95.23 MB/s) with DROPPED 0 over 14 ms, 88.08 ms of history from the measured rate; training 0.72 and 0.79 ms and relink 0.74 and 0.77 ms at the image's 1,024-block marker period, port back 54 µs after a PHY clock returns | 150d7ce (RTL of 4574800), runs/23 |
| Benches of units alone | pass | RGMII bridge against a stalling core clock; HyperRAM bursts of 83, 85 and 112 clocks as specified; destination table with a lookup in every cycle (a lone entry after 7 cycles, any within 348); client port drop strobe; trace record merge | `make test`, runs/13, runs/15, runs/16 |
| Design review findings | each has a case or run | R1 to R22, statuses in the review table | doc/design_review.rst |
| Benches of units alone | pass | RGMII bridge against a stalling core clock; HyperRAM bursts of 83, 86 and 112 clocks as specified and the read calibration against the model's figures; destination table with a lookup in every cycle (a lone entry after 7 cycles, any within 348); client port drop strobe; trace record merge | `make test`, runs/13, runs/15, runs/16 |
| Design review findings | each has a case or run | R1 to R21, statuses in the review table | doc/design_review.rst |
| Pin plan | met | 171 ports, 209 of 259 pins, 0 violations; 11 bad constraint files rejected | `make pins-check` |
| Planted faults | met | 4 of 4 caught (two datapath faults by lint and the CI cases, one pin fault by the pin check, one RGMII receive fault by the bench of the bridge alone) | c641df0, `make mutants` in a CI run from a clean clone |
| Utilization | fits, above plan | 66,728 of 83,640 LUTs after packing (79%), 35,231 FF, 152 of 208 EBR (73%), on 4574800 | runs/21 |
| Place and route of the whole device | met | `make full` routes seeds 1 to 4 of db0632a and of 4574800 and builds the bitstream of seed 1 | runs/21 |
| Timing of the routed design, setup | met | every clock on every seed of 4574800 meets its target: core 47.54 to 50.24 MHz (39.06), trunk_rx 108.59 to 122.35 (85.73), trunk_tx 120.66 to 139.92 (85.73), hram 126.68 to 133.30 (100), hram_clk90 144.89 or more (100), rgmii_tx 161.29 to 173.55 (125), every RGMII receive clock 164.69 or more (125), usb 117.27 or more (60); db0632a likewise (core 45.74 to 47.70, trunk_rx 127.15 to 136.20); 88 clock-crossing and I/O bounds, the longest 17.10 ns | runs/21 |
| Timing of the routed design, hold | no violation reported, coverage limited | nextpnr reports 0 hold violations on every seed; what its check covers is in the known issues | runs/21 |
| Units out of context, a third above their clock | met | uplink 67.01, queue manager 58.85, client port receive 63.79 (63.79 on 4574800), trunk receive 52.95 (61.81 on 4574800) MHz (52); RGMII receive 197.04, transmit 206.53 MHz (166); LVDS receive link 170.74 and transmit link 137.76 MHz (114); HyperRAM controller 201.09, trace 148.99 and 83.97 on the core clock, register decoder 91.59, host bridge 166.64 and 111.26 on the USB clock with its half-clock input paths (99.23 on seed 2, 80 targeted; 244f310, runs/22), MDIO master 188.29 MHz | db0632a, runs/21; client port and trunk receive also 4574800 |
| Clock gates | built, 19 gates | a watch on every gated unit in every case (state flops hold and memories idle while a gate is closed); a planted missing enable is caught; the gates case passes | db0632a, runs/19, runs/21 |
| I/O timing budgets | written, two windows open | RGMII receive (PHY receive delay off, 13-tap DELAYF, closes for an insertion of 1.42 to 3.07 ns), RGMII transmit, trunk LVDS and HyperRAM write close; HyperRAM read and the USB FIFO do not (known issues) | runs/14, runs/22 |
| I/O timing budgets | written, two windows open | RGMII transmit, trunk LVDS, HyperRAM write and the calibrated HyperRAM read close; RGMII receive and the USB FIFO do not (known issues) | runs/14, runs/22 |
| I/O timing budgets | written, two windows open | RGMII transmit, trunk LVDS, HyperRAM write and the USB FIFO close (USB worst 0.83 ns with pad registers); RGMII receive and HyperRAM read do not (known issues) | runs/14, runs/22 |
| Line coverage | measured on one case only | short alone covers 89.0% of the RTL lines; `make tb-coverage` over every case has not been run | 7f88898 |
| Netlist smoke test | passes at pin level | short on the synthesized netlist of both boards: 274 frames delivered as in the RTL run, 0 errors; the planted LUT fault fails with 122 errors; the checks that need the design hierarchy are left out | ce9c249, runs/25 |
| Four-state run | passes at rest | 87 output pins and pad enables of one board, 491,481 samples after their domains' release, none unknown; a flop without its reset is caught | 29e864a, runs/25 |
| I/O timing budgets | written, three windows open | RGMII transmit, trunk LVDS and HyperRAM write close; RGMII receive, HyperRAM read and the USB FIFO do not (known issues) | runs/14 |
| Line coverage | met on the runs that finished, list not complete | 97.3% of the RTL lines (4,107 of 4,220) over 20 of the 33 runs of the list, every uncovered block with its cause (line coverage description); the other 13 runs did not finish on the loaded machine | 150d7ce RTL, runs/24 |
| CI | under twenty minutes | 11.0 minutes from a clean clone with an empty HOME, every check side by side | c641df0 |

## Known issues

- Router2 does not converge on this design: since the register bus was staged (7e8d4e6) its overuse bottoms out at a
  few hundred to about 1,300 wires and grows again, on every seed, weight growth and floorplan tried (runs/09, runs/11).
  The flow therefore routes with router1, which now takes 25 to 31 minutes a seed (runs/21).
- nextpnr-ecp5 0.11 checks hold only on register-to-register paths inside one clock, and between two clocks that one
  net drives through logic, with the hold times of its timing database. It adds no clock network skew inside a
  clock, and it applies the delay between two such clocks with the sign reversed: a design whose capture clock is
  delayed through 16 LUTs (`tests/cases/hold/capture_late.v`, a violation of about 3 ns) passes, while its mirror with
  the launch clock delayed, which is safe, is flagged (`make hold-case-capture` fails and stays as a listed miss).
  This design has no such pair of clocks, and the slice hold time of the database is negative, so the 0 reported
  violations say little. I/O paths are not checked at all; the I/O timing budgets cover them.
- The I/O timing budgets do not close for two interfaces as built. RGMII receive closes only with the PHYs strapped
  to no receive clock delay, and its margin is 0.08 ns at each end of the assumed insertion range; a board with a
  different insertion must be trimmed through RX_DELAY (runs/22). HyperRAM reads have no window against CK
  from datasheet figures, and the 120-tap input delay has no hold margin even against the testbench model; capture on
  RWDS or a delay calibration is needed. The USB FIFO misses in both directions (output setup by 4.17 ns) because its
- The I/O timing budgets do not close for three interfaces as built. RGMII receive fails hold by 0.6 to 2.2 ns because
  the primary network delays RXC on top of the PHY's 2 ns; the PHY's receive delay must be turned off (the MDIO
  master can now do it) and each data input needs a DELAYF of about 13 taps. HyperRAM reads are now calibrated after
  each reset of their domain, but the 128 DELAYF taps cover only 3.2 of the 5 ns byte, so for about 9.5% of the
  possible read round trips no window of 16 taps is found and the HyperRAM is marked unusable (I/O timing budgets,
  HyperRAM). The USB FIFO misses in both directions (output setup by 4.17 ns) because its
  pins use no I/O registers. The primary clock insertion (1.5 to 3.0 ns) and every PHY, cable, HyperRAM and USB
  figure are assumed (I/O timing budgets).
  RWDS or a delay calibration is needed. The USB FIFO now closes with its pins in pad registers (worst margin 0.83 ns,
  the data enable), but the half clock from its falling-edge input registers to the bridge logic is an estimate from
  the bridge routed alone (1.58 ns left on the worse of two seeds), because nextpnr-ecp5 0.11 times a pad register
  with an inverted clock as a rising-edge register and so checks that path against a full clock in the routed
  design. The primary clock insertion (1.5 to 3.0 ns) and every PHY, cable, HyperRAM and USB figure are assumed
  (I/O timing budgets).
- The design is 66,728 LUTs after packing against the 44,600 planned (runs/21). Above plan: the trunk receive unit
  (about 11,900 LUT-equivalents against 5,000, mostly the eight client transmitters, the FCS over 256 bits and the ECC
  corrector and encoder), the queue manager (7,166 against 2,500, of which the check codes and rebuild took about
  1,400) and the uplink (5,951 against 5,500). The core clock came down from 51.00 to 53.21 MHz (accb55e) to 47.54 to 50.24
  MHz (4574800) with about 7,200 more LUTs.
- The trunk receive unit out of context has the least margin of any unit (52.95 MHz against 52 on db0632a, 61.81 on 4574800, one seed each, runs/21).
- The fronthaul reserve of the downlink covers every mix of 64 to 1522-byte frames only for up to four fronthaul
  destinations, at 27 pages each (the reset value is 12 pages, which covers single-length streams from 83 bytes with
  eight destinations). Five or more destinations with mixed lengths would need frames packed inside pages or smaller
  pages (specification, Downlink). The bound assumes a frame waits behind at most 48 words of each other fronthaul
  port.
- A class write waits until the downlink holds no frame for the port and the shared pool can give up a reserve, so a
  backhaul flood that keeps the pool full holds off a change to fronthaul until its caps are lowered. A frame admitted
  in the cycle of the accepted write keeps the old class; no test reaches that window.
- A start word in every cycle of a trunk receiver is tested only in the bench of the destination table alone,
  because the far uplink never sends a frame shorter than two words.
- Requirement 3 is not met for backhaul frames longer than the largest gap that staggered fronthaul leaves: 23 words
  (736 bytes) under four ports of 512-byte fronthaul, 18 words (576 bytes) under seven ports of 1522-byte fronthaul.
  Such frames are dropped as unplaceable after the head age limit and counted; other ports do not drop
  (specification, Backhaul without drops; runs/07).
- The hold is 52 cycles (133 ns in silicon), below the reference paper's 142 ns and 144 ns, because egress is counted
  at the last word and each fronthaul client costs 48 trunk words against 47.56 in the bound; with eight fronthaul
  clients the margin is 0.6 cycle (specification, Hold).
- First cycles after a reset: first_cycle and first_cycle_rx force a frame word, a FIFO request and a register read
  on the first served edge into the first cycles after each of board A's domain resets, and each forced event was
  seen to fail on a planted fault. first_cycle_rx passes. first_cycle has not completed a run as committed, and its
  core event fails the scoreboard's miss count by one frame, which is not explained. reset_domains was not run on this
  testbench, and the core side of the trunk receive and RGMII receive FIFOs is not forced (runs/22).
- The testbench runs the trunk with a marker every 128 blocks; the image uses 1,024 and the full training time is not
  simulated. The training's catch-up slips after a marker seen in a slip's shadow are not reached by any case, and a
- Accesses in the first cycle after a reset: the host path cannot reach a unit sooner than 13 core edges after its
  domain leaves reset, so reset_domains forces the idle host bridge's request lines to put a read to the decoder at
  edge 1 or 2, where it is refused; no access lands on edge 3, the first that is served. Every crossing FIFO side is
  watched in its first cycle after a release, but only with the transfers that the logic offers there; no case forces
  a frame word or a FIFO transfer into that cycle (runs/18).
- The testbench runs the trunk with a marker every 128 blocks; the image uses 1,024, which only long_train runs
  (runs/29). The training's catch-up slips after a marker seen in a slip's shadow are not reached by any case, and a
  marker that straddles the word boundary of an ACQUIRE slip still costs a failed attempt of about 8 periods.
- Clock gates: the gate enable costs the client port receive about 4% out of context (runs/19). The gate watches name
  each gated unit's flops by hand (`tb/fap_tb_gate_binds.sv`), so a flop added later is not watched until it is added
  there. The test input of every gate cell is tied low and the silicon timing of the enables is not analysed. The
  trace readout, the HyperRAM controller, the uplink, the trunk receive unit apart from its client transmitters, the
  bridges and the host bridge have no gate.
- A corrected error is not written back, and an uncorrectable link or ring entry drops every queued backhaul frame,
  not only the affected queue's. The destination CAM rewrites a bad slice word only when a lookup finds it or an update writes
  its address, so a word that no lookup reads can collect a second flip in one byte, which its parity misses.
- The trace cannot keep every record when all eight ports carry runts shorter than 35 bytes at line rate, nor at
  64-byte frames on all ports while a readout streams at the USB FIFO's full rate; lost records are counted in DROPPED
  (specification, Trace). No testbench case loads the trace that far.
- The late-answer fix relies on every unit answering every request; a unit that never answered would stay locked out
  until a core reset. The host bridge drops a request with a pause of more than 546 µs inside it. The design does not
  configure the PHYs itself, and the PHY model's RGMII timing ignores its delay bits.
- A frame that begins on an RGMII port while the error character of a cut frame is still waiting for room in the
  receive FIFO is dropped whole and counted in RX_OVERFLOWS. Only the bench of the bridge alone fills that FIFO.
- Not yet done: coverage over every case.
- The netlist smoke test runs short at pin level only: the scheduler reference model, the core probe and the
  watches need the design hierarchy, and the netlist runs without delays (runs/27). The four-state run covers one
  board at rest after a reset pulse, with no traffic and no HyperRAM transfer (runs/27).
- Not yet done: coverage over the whole case list in one run (13 of its 33 runs, r4 among them, have not been
  measured, runs/28), the gate-level smoke test and the four-state Icarus run of the whole top.
- long_min64 must run 20 ms of minimum-size frames for the trace, and ran only 14 ms to its end in the time there
  was (runs/29). The trace ring has never wrapped in simulation, and its 88 ms of history is computed from the
  measured record rate.
- Not yet done: coverage over every case, the gate-level smoke test and the four-state Icarus run of the whole top.
- The bit order of ODDR71B and IDDR71B and the DELAYF direction are taken from a published board measurement, not from
  vendor documentation; the models and the RTL follow the same assumption.
