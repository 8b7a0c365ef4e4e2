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
rejected bad cases), the document check, the flow checks on bad input, the CI cases of the two-board testbench (short
and r9, with the model self-test and the reference-model unit tests), synthesis of the whole design with
`synth_ecp5 -nowidelut`, packing for the device with `nextpnr-ecp5 --pack-only`, and the planted faults of
`tests/mutants.csv`, each of which a check must catch. CI runs it through `.ci/run`,
which installs the Debian packages it needs; yosys with read_slang, nextpnr-ecp5, Verilator and Icarus come with the
machine image. A run from a clean clone with an empty HOME took 23.5 minutes on this machine while testbench cases
shared it (commit c557375), most of it in the testbench build and cases, synthesis and the planted-fault runs.

Other targets:

| target | what it does |
|---|---|
| `make tb-all` | every testbench case in `tests/cases/tb/` |
| `make tb-accept` | the acceptance pair: identical fronthaul with backhaul idle and saturated |
| `make pnr SEED=n` | place and route of the whole device on one seed with the block RAM floorplan of `flow/floorplan.py`, timing-driven placement and router1, with a summary per clock; a seed is stopped after 90 minutes |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, the bitstream of seed 1 and a placement picture |
| `make ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host` | each unit alone, out of context, a third faster than its clock |

Build products go to `build/`. A stage runs again only when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): the design and the derivation of its figures.
- [Interface](doc/interface.rst): pins, core boundaries, registers, and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): findings R1 to R14 with their fixes and covering tests.
- [Prototype map](doc/prototype_map.rst): every silicon memory, clock gate and divider and its prototype form.
- [Pin plan](doc/pin_plan.rst): pins, banks and clock pins, checked against the Trellis database.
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
| Requirement 1: fronthaul egress independent of backhaul | met in simulation | acceptance pair: every fronthaul egress cycle equal with backhaul idle and with 4,000 backhaul frames, and equal to the reference model | 2357e9d, runs/10 |
| Requirement 2: delay inside the aggregation bound | met in simulation | worst 910 cycles against 911.55 for eight fronthaul ports of 1522-byte frames; hold 52 cycles from arrival, egress at the last word | 2357e9d, runs/10 |
| Requirement 3: no backhaul drop under half the free capacity | met for the bursty eCPRI pattern, open for long frames under staggered fronthaul | bursty: no drop at 40.9% of the trunk; 1000-byte backhaul frames: 9 of 10 (four ports of 512-byte fronthaul) and 8 of 8 (seven ports of 1522-byte fronthaul) dropped as unplaceable, no drop on other ports | 2357e9d, runs/10 |
| Requirement 4: trace never changes a decision | met in simulation | the trace read back through USB and HyperRAM matches the trunk | 2357e9d, runs/10 |
| Two-board testbench | 21 of 21 cases pass | the 15 of run 04, and a core reset alone, every other domain reset alone, lane slips on running links, bursty eCPRI, downlink bunching, ECC injection in every ECC memory; the same figures as at a399b59 (runs/07) | 2357e9d, runs/10 |
| Design review findings | each has a case or run | R1 to R14, statuses in the review table | doc/design_review.rst |
| Pin plan | met | 171 ports, 209 of 259 pins, 0 violations; 11 bad constraint files rejected | `make pins-check` |
| Planted faults | met | 3 of 3 caught (two datapath faults by lint and the CI testbench cases, one pin fault by the pin check) | c557375, `make mutants` in the CI run |
| Utilization | fits, above plan | 59,559 of 83,640 LUTs after packing (71%), 31,697 FF, 146 of 208 EBR (70%), 16 of 56 DCCA | c557375, `make pack` in the CI run |
| Place and route of the whole device | routed, timing not met | 2357e9d routes on seed 3 without timing-driven placement (router2, 190 iterations, run N3) and 28f62a2 on seeds 3 and 1 with it (270 and 307 iterations); bitstreams built from both; timing-driven runs of 7e8d4e6, 7e8a719 and 2357e9d did not route (overuse stops at 716 to 2,965 wires and grows) | runs/09 |
| Timing of the routed design | open | 2357e9d seed 3 (N3): core 33.87 MHz (39.06), rgmii_tx 117.63 (125), trunk_rx 65.66 (85.71), hram 66.77 (100), RGMII receive ports 4 and 6 121.80 and 114.01 (125); 28f62a2 seed 3: core 30.39, rgmii_tx 88.94, trunk_rx 81.35, hram 98.55, RGMII receive 5 123.93; the other clocks pass; no hold analysis | runs/09 |
| Timing of the current commit with timing-driven placement, placer estimate (not routed) | open | 2357e9d seed 3: core 43.78 MHz, rgmii_tx 135.26, every RGMII receive clock 135.7 or more, trunk_rx 81.21 (fails), hram 91.98 (fails) | runs/09, run P8 |
| Units out of context, a third above their clock | met | uplink 72.6, queue manager 74.4, client port 80.7, trunk receive 52.3 MHz (52); RGMII receive 179.6 and transmit 195.2 MHz (166); LVDS link 121.9 and 154.1 MHz (114) | 5760a45, runs/08; LVDS from runs/05 |

## Known issues

- The current commit routes only without timing-driven placement (run N3, seed 3; seed 1 did not), and then its
  worst paths are mostly routing. With timing weights, the netlists since 28f62a2, which stage the register bus and
  change three resets, stop at 716 to 2,965 overused wires on the eight seeds and floorplans tried and then grow,
  between block RAM rows Y46 and Y70 on the right, where the trunk receive unit's eight client transmitters and
  their 256-bit word bus sit next to the buffers of client ports 4 and 5 (runs/09). A register stage on the word bus
  per group of ports, to let the transmitters spread, is the next change to try.
- Timing is not closed. The routed current commit (N3, no timing weights) reaches 33.87 MHz on the core, 117.63 on the
  RGMII transmit clock, 65.66 on the trunk receive clock and 66.77 on HyperRAM, all routing-bound. On the routed
  commit 28f62a2 (with timing weights) the core clock reaches 30.39 MHz against 39.06: the register bus ran
  from the decoder's flops over the whole device into each unit's counter bank in one cycle. With the bus staged
  (7e8d4e6) the placer estimates the core at 37.5 to 45.6 MHz, and on the two routed runs the routed core came out 2
  to 4% above its estimate. The RGMII transmit clock reached 88.94 MHz against 125: eight reset synchronizers merged
  into one, then (7e8a719) synchronizers placed next to the shared reset request in the middle of the device. Since
  2357e9d each bridge's three transmit reset flops sit next to its TXD0 pin and the estimate is 135.26 MHz. The trunk
  receive clock reached 81.35 MHz against 85.71 through the lane training state machine; 7e8a719 takes two LUT
  levels off it, but the estimate stays at 81 to 92 MHz and routed figures fell 13 to 23% below the estimate on the
  routed runs. HyperRAM reached 98.55 MHz against 100 through ten LUT levels of the read capture (estimate about 92
  on the current commit), and RGMII receive port 5 123.93 MHz through its input cells' reset, which 7e8d4e6 removed.
  nextpnr-ecp5 0.11 gives no hold analysis, so hold is not checked. All figures: runs/09.
- The design is 59,559 LUTs after packing against the 44,600 planned. The trunk receive unit is 11,819
  LUT-equivalents against 5,000 even after its counters went into a bank and its destination table into a block RAM
  CAM, mostly for the eight client transmitters (3,600), the FCS over 256 bits (1,500) and the ECC corrector and
  encoder; the queue manager (about 5,800) and the uplink (about 7,000) are also above plan (runs/01, runs/02).
- Requirement 3 is not met for backhaul frames longer than the largest gap that staggered fronthaul leaves: 23 words
  (736 bytes) under four ports of 512-byte fronthaul, 18 words (576 bytes) under seven ports of 1522-byte fronthaul.
  Such frames are dropped as unplaceable after the head age limit and counted; other ports do not drop
  (specification, Backhaul without drops; runs/07).
- The hold is 52 cycles (133 ns in silicon), below the reference paper's 142 ns and 144 ns, because egress is
  counted at the last word and each fronthaul client costs 48 trunk words against 47.56 in the bound; with eight
  fronthaul clients the margin is 0.6 cycle (specification, Hold).
- The testbench runs the trunk with a marker every 128 blocks to keep simulation time down; the image uses 1,024 and
  the full training time (about 0.74 ms typical) is not simulated. The slip case reaches the 16-check-failure rule
  only; the 4-missed-marker rule is never reached because scrambled blocks fail their checks first.
- The reset cases access a unit about 21 core cycles after its reset ends, not in the first cycle; only the core
  and USB requests that wait through a reset are served at the first chance.
- The ECC case hits only the first word of a frame and only board A's memories. A flip lands in whichever word is
  written next, so a frame dropped later for another reason moves no counter.
- After a class change with frames for that port still in the downlink buffer, the 12-page fronthaul reserve holds
  only once those frames have left, and fronthaul frames can be dropped as no room until then. No testbench case
  changes a class with frames queued in the downlink; only a unit bench did.
- A destination table update waits while lookups hold the CAM's read port, so a start word in every cycle would hold
  it off indefinitely.
- Not yet done: coverage measurement, the gate-level smoke test and the four-state Icarus run of the whole top.
- Not run on the current commit: `make full` over four seeds (seeds 3 and 1 were placed and routed with the same
  flow, with and without timing-driven placement, runs/09), and the out-of-context runs of the RGMII bridge and the
  LVDS receive unit, which changed since their figures (runs/08 and runs/05).
- Not built: PHY management (MDC and MDIO are held idle), client-port drop records in the trace, clock gates (no unit
  instantiates the clock gate wrapper yet), ECC on the small link and descriptor tables.
- Both boards count 32 words lost in the trunk transmit bridge after reset, before its link side runs; no frame is
  lost to it. The register decoder can take a late answer as the answer to the next access to the same unit, and the
  host bridge has no time-out on a partial request.
- The bit order of ODDR71B and IDDR71B and the DELAYF direction are taken from a published board measurement, not from
  vendor documentation; the models and the RTL follow the same assumption.
