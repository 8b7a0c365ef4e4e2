# Run 40: the trace ring wrapped in simulation

Tree: the RTL of e8e80c2 with the trace fix of 7c88612, and the testbench and case trace_wrap of ae546d0. Builds and
runs were made on this machine (15 cores shared with other simulations) with at most two of its cores.

## Cause

Until now no case had wrapped the ring, because at 2^20 records it holds 88 ms of history and long_min64 runs 20 ms.
The ring size became a parameter of the trace unit in 1de3948, so a testbench build can use a small ring. Before
building one we linted `fap_trace` alone with `-GRING_LOG2=9`:

```
%Warning-WIDTHEXPAND: rtl/trace/fap_trace.sv:835:22: Operator ASSIGNDLY expects 45 bits on the Assign RHS, but Assign RHS's REPLICATE generates 34 bits.
%Warning-WIDTHEXPAND: rtl/trace/fap_trace.sv:624:36: Operator COND expects 20 bits on the Conditional True, but Conditional True's VARREF 'write_first' generates 9 bits.
%Warning-WIDTHTRUNC: rtl/trace/fap_trace.sv:727:24: Operator ASSIGNDLY expects 9 bits on the Assign RHS, but Assign RHS's SEL generates 20 bits.
```

The first is a fault. The status snapshot packs the write pointer at its own width, so with a ring below 2^20
records every field above it moves down. With 9 bits WRITE_POINTER shows the wrapped flag, the delay tap and the low
bits of the window start above the pointer, STATUS bit 0 shows bit 3 of the window start instead of the wrapped
flag, and the fields of CALIBRATION are shifted as well. The other two only zero-extend the burst address and truncate the
read start modulo the ring, which is what we want.

## Fix

The pointer is widened to 20 bits in the snapshot, and the burst address and the read start are sized explicitly.
With the default ring the synthesized netlist of `fap_trace` alone (`synth_ecp5 -nowidelut`, `write_verilog
-noattr`) is byte for byte the one before the fix.

| fap_trace alone | Cells | LUT4 | TRELLIS_FF | CCU2C | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| RING_LOG2 = 20, before | 3,209 | 1,472 | 1,464 | 225 | 42 | 6 |
| RING_LOG2 = 20, after | 3,209 | 1,472 | 1,464 | 225 | 42 | 6 |
| RING_LOG2 = 9, before | 3,057 | 1,420 | 1,376 | 215 | 40 | 6 |
| RING_LOG2 = 9, after | 3,065 | 1,428 | 1,376 | 215 | 40 | 6 |

`make lint` passes, and Verilator `-Wall` on `fap_top` with `-GTRACE_RING_LOG2=9` gives no warning. On the normal
build, with the changed testbench top and scoreboard, short passes in 266 s and trace in 1,133 s (255 and 100 frame
records matched, as before).

## Case trace_wrap

The build with a 512-record ring took 812 s with two compile jobs. The case ran in 478 s of wall time for 860 µs
simulated, of which 135 µs are traffic.

| Figure | Board A | Board B |
|---|---|---|
| Records written (HyperRAM model) | 1,601 | 41 |
| Wraps | 3 | 0 |
| Records overwritten | 1,089 | 0 |
| WRITE_POINTER, wrapped bit | 65, 1 | 41, 0 |
| Records read back | 512 (from index 65) | 41 |
| Frame, drop, time records in the ring | 492, 20, 0 | 31, 9, 1 |
| Trunk frames, counted drops | 1,536, 64 | 31, 9 |
| CAPTURED, DROPPED | 1,600, 0 | 40, 0 |
| Highest byte written | 4,095 | 327 |

Every frame record of A matched the trunk frame at its place from the end of the trunk, and the egress cycles rose
across the end of the ring (one pair of records from index 511 to 0). The one time record of A was overwritten.

## Bad inputs

- The RTL of e8e80c2 without the fix, in a copy of the tree, fails the case with 3 errors. For example `a: 1601 records
  written, so pointer 65 and wrapped 1, read 110145 and 1`. Board B, which never wrapped, reads wrapped 1.
- Edited copies of the run log fail the scoreboard. The cases are the records at ring index 511 and 0 exchanged, one
  record removed after the end of the ring, WRITE_POINTER read one higher, one record more written by the HyperRAM
  model, a ring of 1,024 asked for by the case and four wraps expected. Each gave 1 or 2 errors, and the unedited
  log gives none.

## Not checked

No record was lost, so no loss record crossed the end of the ring and DROPPED was checked only at 0. Drop records are
checked against their counters only as an upper bound once the ring has wrapped, and their cycles only against the
frame record written after them. The time record count assumes that the probe's cycle count does not lag `now`.
The case has not run in the coverage build or on a netlist.
