# Run 23: HyperRAM read calibration

Tree: RTL of commit 9ff8e20, which later commits of this round leave unchanged. The unit bench and the I/O timing
script were run on eb39c16, the two-board cases on the testbench builds named below. Cases were run at most two at a
time, with `--jobs 2`, on a machine with a load average of about 34.

## Cause and fix

The read window of the HyperRAM was open. Read data passed a DELAYF fixed at 120 taps and was sampled on
`hram_clk`, which put the sample 0.0 to 0.8 ns after the CK edge that ends the byte. Even the testbench model had no
hold margin there, and no fixed tap closes against the datasheet spread. The testbench passed only because the ECP5
cell models have no delay.

The controller now calibrates the DELAYF after the CR0 write that follows every reset of its domain. It reads CR0 at
each of the 128 taps, takes the longest run of taps that read it back and moves to its middle. A run shorter than 16
taps fails the calibration, and the trace then counts every record as lost and refuses readouts. CALIBRATION
(trace 0x018) shows the window, the tap and a failed bit, and a write to it starts a new calibration.

The HyperRAM model now adds the read round trip that the cell models leave out (CK output path 2.659 ns, both
flights 0.15 ns, input buffer 1.352 ns, 4.311 ns in all) and takes its CK to DQ valid and invalid figures from the
case, so that a tap far from the window reads random data.

## Unit bench

`make unit-hram` takes 3 to 15 s. Every tap's result is compared with the model.

```
CALIBRATION reset   model taps ++++++++................................................................................++++++++++++++++++++++++++++++++++++++++
CALIBRATION reset   window 88 to 127, tap 107 (expected 88 to 127, tap 107)
BURST read    86 clocks with CS# low (expected 86)
CALIBRATION moved   window 48 to 127, tap 87 (expected 48 to 127, tap 87)
CALIBRATION reset   failed 1 (expected 1), longest run 0 taps
CALIBRATION reset   failed 1 (expected 1), longest run 12 taps
rejected a wrong write figure
rejected a wrong window edge
```

The sweep takes 46.1 µs when it fails and 48.2 µs when it passes. A 16-record read now holds CS# low for 86 clocks
instead of 85, because the round trip delays the last word by one clock.

## Two-board cases

| Case | Build | Result | Figures |
|---|---|---|---|
| hram_moved | testbench of 9ff8e20 | PASS (1645 s) | CALIBRATION 0x007F3057 on both boards (taps 48 to 127, tap 87), HyperRAM ready at 205.6 and 206.3 µs, 65 trace records on board A all matched, DROPPED 0 |
| hram_no_window | eb39c16 | PASS (717 s) | CALIBRATION 0x0200007F after reset and after a calibration started by a write, STATUS 0, trace read refused with status 0x01, CAPTURED 0, DROPPED 98 (A) and 59 (B), no frame lost |
| trace | eb39c16 | PASS (2322 s) | HyperRAM ready at 204.1 and 204.8 µs, 255 (A) and 100 (B) frame records all matched, none lost, DROPPED 0; 146 and 136 read bursts, of which 128 each are the calibration |
| reset_domains | eb39c16 | PASS (2294 s) | the hram reset refuses the trace access during it and serves it after, the write position reads 0 after release and 6 at 250 µs, once the calibration has run again |
| short | eb39c16 | PASS (308 s) | |
| models | eb39c16 with the self-test fix of b2f6047 | PASS (83 s) | 223 checks; it failed first (149 checks) because the self-test samples the model's pins at 4.5 ns and the model now adds the round trip, which it sets to zero since it drives the pins itself |

The first run of hram_no_window failed. The model checked that its read updates were queued in time order, and on
board B, whose clock runs 100 ppm fast, the valid time of 5.5 ns fell 1 ps after the next byte's invalid time:

```
ERROR 155152.986 hyperram b: read output due at 155157.797 ns before one already queued, CK to DQ valid 5.500 and invalid 0.500 ns
```

The model now replaces such a byte at once, which is what no window means (eb39c16). A second run failed because
its host event ran past the last frame of the traffic. The events were split and the traffic doubled.

hram_moved ran with a check that accepted any CALIBRATION value. Its checks were then tightened to the value the bench
predicts and DROPPED 0, and the scoreboard passes them on the same run and fails a planted wrong window.

A case that reads the trace back now waits for STATUS bit 1 before traffic starts, because records offered before
the calibration ends are counted as lost.

## Timing out of context

| Unit | before (db0632a) | after, seed 1 | after, seed 2 | target |
|---|---|---|---|---|
| fap_hyperram, clk | 201.09 MHz | 170.39 MHz | 183.42 MHz | 133 |
| fap_trace, hram_clk | 148.99 MHz | 150.53 MHz | 151.01 MHz | 133 |
| fap_trace, clk | 83.97 MHz | 77.75 MHz | 78.16 MHz | 52 |
| fap_hyperram size | 323 LUT4, 429 FF | 512 LUT4, 509 FF | | |

The controller's longest path is now the run length compare of the calibration tally.

## Not run

trace_compare (`make tb-trace-compare`, three saturated acceptance runs) and accept were not run, because they did
not fit the time left on the loaded machine. The full device was not placed and routed with the calibration, so
`make io-timing` and the routed hram figures are not updated. No case restarts a calibration from IDLE at the top
level or while a burst request is on its way; the bench covers the restart from IDLE only.
