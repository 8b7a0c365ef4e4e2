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

It runs the Verilator and read_slang lint of the whole top, the pin check against the Trellis database (and its
rejected bad cases), the document check, the I/O timing check of the Trellis cell figures (and its rejected bad
inputs), the flow checks on bad input, the CI cases of the two-board testbench (short
It runs the Verilator and read_slang lint of the whole top, in its prototype form and in its silicon form
(`FAP_SILICON`, with clock gate cells and SRAM macro ports), the pin check against the Trellis database (and its
rejected bad cases), the document check, the flow checks on bad input, the CI cases of the two-board testbench (short
and r9, with the model self-test and the reference-model unit tests), the bench of the RGMII bridge alone against a
stalling core clock (`make unit-rgmii`), the bench of the destination table alone with a lookup in every cycle
(`make unit-lookup`), synthesis of the whole design with
`synth_ecp5 -nowidelut`, packing for the device with `nextpnr-ecp5 --pack-only`, and the planted faults of
`tests/mutants.csv`, each of which a check must catch. CI runs it through `.ci/run`,
which installs the Debian packages it needs; yosys with read_slang, nextpnr-ecp5, Verilator and Icarus come with the
machine image. A run from a clean clone with an empty HOME took 24.3 minutes on this machine while other jobs shared
it (commit accb55e), most of it in the testbench build and cases, synthesis and the planted-fault runs.

Other targets:

| target | what it does |
|---|---|
| `make tb-all` | every testbench case in `tests/cases/tb/` |
| `make tb-accept` | the acceptance pair: identical fronthaul with backhaul idle and saturated |
| `make tb-trace-compare` | the saturated acceptance run with trace capture on, off and with the HyperRAM held in reset; every trunk word and its cycle must be equal (outside CI) |
| `make pnr SEED=n` | place and route of the whole device on one seed with the block RAM floorplan of `flow/floorplan.py`, timing-driven placement and router1, with a summary per clock; a seed is stopped after 90 minutes |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, the bitstream of seed 1 and a placement picture |
| `make unit-client-drop` | the client port receive alone: every counted drop leaves once on the trace drop strobe with its reason |
| `make ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host` | each unit alone, out of context, a third faster than its clock |
| `make io-timing` | the I/O cell figures of the Trellis database, a probe route of the pad and clock arcs and every interface margin of the I/O timing budgets, from the routed log of `make pnr` (`IO_TIMING_LOG` names another); it fails while a window of the design as built is open, as it does now |
| `make unit-hram` | the HyperRAM controller alone with the HyperRAM model: burst contents and CS# low clocks of each burst kind, and a run with a wrong figure that must fail |
| `make lint-silicon` | lint of the silicon form (`FAP_SILICON`): gate cells, divided clocks and SRAM macro ports; part of `make test` |

Build products go to `build/`. A stage runs again only when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): the design and the derivation of its figures.
- [Interface](doc/interface.rst): pins, core boundaries, registers, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): findings R1 to R15 with their fixes and covering tests.
- [Prototype map](doc/prototype_map.rst): every silicon memory, clock gate and divider and its prototype form.
- [Pin plan](doc/pin_plan.rst): pins, banks and clock pins, checked against the Trellis database.
- [I/O timing budgets](doc/io_budget.rst): RGMII, trunk, HyperRAM and USB FIFO windows from the Trellis cell figures
  and marked assumed figures, with the margin at each edge.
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

Figures below name the commit and the run record in `runs/` they come from.

| Item | State | Figure | Source |
|---|---|---|---|
| Requirement 1: fronthaul egress independent of backhaul | met in simulation | acceptance pair: every fronthaul egress cycle equal with backhaul idle and with 4,000 backhaul frames, and equal to the reference model | accb55e, runs/12 |
| Requirement 2: delay inside the aggregation bound | met in simulation | worst 910 cycles against 911.55 for eight fronthaul ports of 1522-byte frames; hold 52 cycles from arrival, egress at the last word | accb55e, runs/12 |
| Requirement 3: no backhaul drop under half the free capacity | met for the bursty eCPRI pattern, open for long frames under staggered fronthaul | bursty: no drop at 40.9% of the trunk; 1000-byte backhaul frames: 9 of 10 (four ports of 512-byte fronthaul) and 8 of 8 (seven ports of 1522-byte fronthaul) dropped as unplaceable, no drop on other ports | accb55e, runs/12 |
| Requirement 4: trace never changes a decision | met in simulation | the trace read back through USB and HyperRAM matches the trunk; every trunk word and its cycle on both boards equal with capture on, off and the HyperRAM held in reset (`make tb-trace-compare`) | accb55e, runs/12; 9f2f473, runs/13 |
| Two-board testbench | 21 of 21 cases pass | the 15 of run 04, and a core reset alone, every other domain reset alone, lane slips on running links, bursty eCPRI, downlink bunching, ECC injection in every ECC memory; the same figures as at a399b59 (runs/07) | accb55e, runs/12 |
| RGMII bridge alone against a stalling core clock | passes | 3,000 frames, 711 cut and 407 dropped, every frame and counter checked, with and without resets | accb55e, `make unit-rgmii` |
| HyperRAM controller alone with the HyperRAM model | passes | CS# low for 83 clocks (16-record write), 85 (read) and 112 (padded read), high for 5 between bursts, as specified; every record read back | 680baab, `make unit-hram`, runs/13 |
| Destination table alone, a lookup in every cycle | passes | 51,189 lookups checked; a lone entry reaches lookups after 7 cycles, one behind 31 waiting after 313 to 315 against the bound of 348 | 6465a5b, `make unit-lookup`, runs/13 |
| Downlink class change, table updates and reserve | 4 of 4 cases pass | class_change (mixed-length fronthaul, pages now charged as written), class_change_1200, table_update, and reserve_mix (1522-byte frames each followed by 32 of 64 bytes on four fronthaul destinations with a 27-page reserve, 1,056 frames, no drop); short, downlink and bunching pass on the same RTL, the other cases were not run on it | b9b0df7, runs/15 |
| Design review findings | each has a case or run | R1 to R14, statuses in the review table | doc/design_review.rst |
| Design review findings | each has a case or run | R1 to R15, statuses in the review table | doc/design_review.rst |
| Pin plan | met | 171 ports, 209 of 259 pins, 0 violations; 11 bad constraint files rejected | `make pins-check` |
| Planted faults | met | 4 of 4 caught (two datapath faults by lint and the CI testbench cases, one pin fault by the pin check, one RGMII receive fault by the bench of the bridge alone) | accb55e, `make mutants` in a CI run from a clean clone |
| Utilization | fits, above plan | 59,505 of 83,640 LUTs after packing (71%), 32,442 FF, 146 of 208 EBR (70%), 16 of 56 DCCA | accb55e, runs/12 |
| Place and route of the whole device | met | the committed flow (`make full`: timing-driven placement, router1) routes seeds 1 to 4 and builds the bitstream of seed 1 | accb55e, runs/12 |
| Timing of the routed design | met, hold not analysed | every clock on every seed of accb55e meets its target: core 51.00 to 53.21 MHz (39.06), trunk_rx 96.62 to 103.63 (85.71), trunk_tx 127.06 to 151.26 (85.71), hram 143.60 to 158.63 (100), rgmii_tx 156.37 to 163.03 (125), every RGMII receive clock 155.30 or more (125), usb 137.74 or more (60); 88 clock-crossing and I/O bounds, the longest 17.10 ns (the asynchronous reset request to the RGMII transmit reset flops); nextpnr-ecp5 0.11 prints no hold analysis | accb55e, runs/12 |
| Units out of context, a third above their clock | met | uplink 69.31, queue manager 72.79, client port 84.66, trunk receive 59.76 MHz (52); RGMII receive 197.04 and transmit 206.53 MHz (166), transmit 212.36 or more on seeds 1 to 3; LVDS receive link 128.17 and transmit link 149.28 MHz (114); HyperRAM controller 201.09 and trace 145.20 MHz (133) | accb55e and dbb7f7a, runs/12; RGMII 680baab, runs/13 |
| Units out of context, a third above their clock | met | uplink 69.31, queue manager 72.79, client port 80.30 with the drop strobe, trunk receive 59.76 MHz (52); RGMII receive 204.71 and transmit 183.49 MHz (166); LVDS receive link 128.17 and transmit link 149.28 MHz (114); HyperRAM controller 201.09 MHz (133); trace 151.49 MHz (133) and 83.46 MHz on the core clock (52) with client drop records | accb55e and dbb7f7a, runs/12; client port from a34fd34 (`make ooc-client`) and trace from 8b2442f (`make ooc-host`) |
| Units out of context, a third above their clock | met | uplink 69.31, queue manager 72.79, client port 84.66, trunk receive 59.76 MHz (52); RGMII receive 204.71 and transmit 183.49 MHz (166); LVDS receive link 128.17 and transmit link 149.28 MHz (114); HyperRAM controller 201.09 and trace 145.20 MHz (133) | accb55e and dbb7f7a, runs/12 |
| Clock gates | built, 19 gates | 17 of the 20 cases pass (all but accept, r4 and slip, which were not run) with a watch on every gated unit (state flops hold and memories idle while a gate is closed); a planted missing enable is caught; out of context the client port receive is 4% slower on the mean of three seeds (76.76 to 82.74 against 79.05 to 84.66 MHz), the trunk receive 2% slower (57.65 to 61.82 against 59.76 to 62.12 MHz), the queue manager 3% faster, all above 52 MHz | 5511866, runs/13 |

## Known issues

- Router2 does not converge on this design: since the register bus was staged (7e8d4e6) its overuse bottoms out at a
  few hundred to about 1,300 wires and grows again, with or without timing-driven placement, on every seed, weight
  growth and floorplan tried, including two copies of the downlink buffer (runs/09 and runs/11). The flow therefore
  routes with router1, which takes 16 to 27 minutes a seed (runs/11, runs/12). The congested area stays around the
  trunk receive unit's client transmitters and the buffers of client ports 4 and 5, so a larger design may need that
  area thinned.
- Hold is not analysed: nextpnr-ecp5 0.11 prints no hold check.
- The clock gate enable costs the client port receive about 4% out of context, because `clock_on` joins the clock
  enable of its buffer pointers at the end of its deepest cone (reception time and FCS). The target is met with
  6 ns of slack (runs/13). The whole device has not been placed and routed with the gates.
- The gate watches of the testbench name each gated unit's flops by hand (`tb/fap_tb_gate_binds.sv`), and the
  descriptor queue's widths are written out as numbers. A flop added to a gated unit is not watched until it is
  added there. The watches show that a stopped unit holds; that its enable rises early enough is shown only by the
  cases passing.
- On the gated RTL (5511866) 17 of the 20 cases have been run and pass. The other three (accept, r4 and slip) ran
  last on accb55e, before the gates.
- The test input of every gate cell is tied low, and the silicon timing of the gate enables is not analysed. The
  trace readout, the HyperRAM controller, the uplink, the trunk receive unit apart from its client transmitters, the
  bridges and the host bridge have no gate.
- The trunk receive clock has the least routed margin, 13% on seed 2 (96.62 against 85.71 MHz, runs/12). Its worst
  paths lie inside the LVDS receive unit, whose 18 lanes span about 60 rows of the right edge of the device.
- A frame that begins on an RGMII port while the error character of a cut frame is still waiting for room in the
  receive FIFO is dropped whole and counted in RX_OVERFLOWS. Only the bench of the bridge alone fills that FIFO.
- The design is 59,505 LUTs after packing against the 44,600 planned. The trunk receive unit is 11,859
  LUT-equivalents against 5,000 even after its counters went into a bank and its destination table into a block RAM
  CAM, mostly for the eight client transmitters (3,600), the FCS over 256 bits (1,500) and the ECC corrector and
  encoder; the queue manager (about 5,800) and the uplink (about 7,000) are also above plan (runs/01, runs/02, runs/12).
- Requirement 3 is not met for backhaul frames longer than the largest gap that staggered fronthaul leaves: 23 words
  (736 bytes) under four ports of 512-byte fronthaul, 18 words (576 bytes) under seven ports of 1522-byte fronthaul.
  Such frames are dropped as unplaceable after the head age limit and counted; other ports do not drop
  (specification, Backhaul without drops; runs/07).
- The hold is 52 cycles (133 ns in silicon), below the reference paper's 142 ns and 144 ns, because egress is
  counted at the last word and each fronthaul client costs 48 trunk words against 47.56 in the bound; with eight
  fronthaul clients the margin is 0.6 cycle (specification, Hold).
- The testbench runs the trunk with a marker every 128 blocks to keep simulation time down; the image uses 1,024 and
  the full training time (about 0.74 ms typical) is not simulated. The slip case reaches the 16-check-failure rule
  only, because scrambled blocks fail their checks before a marker is missed 4 times; the marker_fault case reaches
  the 4-missed-marker rule with a cable fault that corrupts one lane's markers alone.
- The reset cases access a unit about 21 core cycles after its reset ends, not in the first cycle; only the core
  and USB requests that wait through a reset are served at the first chance.
  only; the 4-missed-marker rule is never reached because scrambled blocks fail their checks first.
- The host path cannot reach a unit's registers sooner than 13 core edges after its domain leaves reset, so
  reset_domains forces the idle host bridge's request lines to put a read to the decoder at edge 1 or 2, where it
  is refused. No access lands on edge 3, the first that is served. The testbench checks the first cycle of every
  crossing FIFO side after a release, but only with the transfers that the logic offers there; no case forces a
  frame word or a FIFO transfer into that cycle.
- The ECC case hits only the first word of a frame and only board A's memories. A flip lands in whichever word is
  written next, so a frame dropped later for another reason moves no counter.
- A class write waits until the downlink holds no frame for the port and its shared pool can give up a reserve, so
  a backhaul flood that keeps the pool full holds off a change to fronthaul until its caps are lowered. A frame for
  the port admitted in the cycle of the accepted write or the one before keeps the old class and queues ahead of the
  port's first fronthaul frame; no test reaches that window (trunk receive registers, Downlink buffer).
- A downlink reserve cannot cover every mix of frame lengths with more than four fronthaul destinations, because
  each frame takes whole pages of 8 words: the worst mix (a 1522-byte frame followed by 64-byte frames) needs 21 to
  34 pages per destination (specification, Downlink), so eight destinations keep 12 to 14 pages and carry streams
  of one length. FRONTHAUL_RESERVE must be set for the far board's fronthaul ports; its reset value of 12 pages does
  not cover mixed lengths, and class_change passes with it only because its stream is random at 90% of line rate.
- A start word in every cycle of a trunk receiver is tested only in the bench of the destination table alone
  (`make unit-lookup`), because the far uplink never sends a frame shorter than two words.
- Not yet done: coverage measurement, the gate-level smoke test and the four-state Icarus run of the whole top.
- The trace cannot keep every record when all eight ports carry runts shorter than 35 bytes at line rate (up to
  50 M records/s against the 18.2 M that capture writes), nor at 64-byte frames on all ports while a readout streams
  at the USB FIFO's full rate (about 84 MB/s left to capture against 95 MB/s). Lost records are counted in DROPPED
  (specification, Trace). No testbench case loads the trace that far.
- Not built: PHY management (MDC and MDIO are held idle), clock gates (no unit
  instantiates the clock gate wrapper yet), ECC on the small link and descriptor tables.
- The register decoder can take a late answer as the answer to the next access to the same unit, and the host
  bridge has no time-out on a partial request.
- The I/O timing budgets do not close for three interfaces as built. RGMII receive fails hold by 0.6 to 2.2 ns
  because the primary network delays RXC on top of the PHY's 2 ns; the PHY receive delay must go off (MDIO, not
  built) and each data input needs a DELAYF of about 13 taps. HyperRAM reads have no window against CK from datasheet
  figures, and the 120-tap input delay has no hold margin even against the testbench model; capture on RWDS or a
  delay calibration is needed. The USB FIFO misses in both directions (output setup by 4.17 ns) because its pins use
  no I/O registers; inputs need falling-edge I/O registers and outputs rising-edge ones. The primary clock insertion
  (1.5 to 3.0 ns) and every PHY, cable, HyperRAM and USB figure are assumed (I/O timing budgets).
- The calendar queue of the uplink and the destination CAM slices of the trunk receive unit are SRAM macros in
  silicon and carry no check code (prototype map, Memories). Every other macro has one.
- A corrected error in a link or table entry is not written back, so a stored error counts again at every read.
- After a class change with frames for that port still in the downlink buffer, the 12-page fronthaul reserve holds
  only once those frames have left, and fronthaul frames can be dropped as no room until then. No testbench case
  changes a class with frames queued in the downlink; only a unit bench did.
- A destination table update waits while lookups hold the CAM's read port, so a start word in every cycle would hold
  it off indefinitely.
- Not yet done: coverage measurement, the gate-level smoke test and the four-state Icarus run of the whole top.
- Not built: PHY management (MDC and MDIO are held idle), client-port drop records in the trace, clock gates (no unit
  instantiates the clock gate wrapper yet).
- Not built: PHY management (MDC and MDIO are held idle), client-port drop records in the trace, ECC on the small
  link and descriptor tables.
- Both boards count 32 words lost in the trunk transmit bridge after reset, before its link side runs; no frame is
  lost to it. The register decoder can take a late answer as the answer to the next access to the same unit, and the
  host bridge has no time-out on a partial request.
- The bit order of ODDR71B and IDDR71B and the DELAYF direction are taken from a published board measurement, not from
  vendor documentation; the models and the RTL follow the same assumption.
