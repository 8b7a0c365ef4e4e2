# Run 45: records lost across the end of the trace ring

Tree: the RTL of release 2.0 (530cdeb, unchanged) with the testbench and case trace_wrap_loss of d120caf. Builds and
runs were made on this machine under `nice -n 15` with at most two of its cores, beside a release run.

## Cause

trace_wrap wraps the ring of 512 records but loses nothing, so DROPPED and the loss records were checked only at 0
across the end of the ring (runs/40). The scoreboard also mapped frame records to trunk frames by their place from
the end, which any loss would shift.

We chose the CALIBRATION write as the way to lose records. From the write until the new calibration succeeds no
record enters the record FIFO, each source's holding register keeps its first record and later ones are counted in
DROPPED (specification, HyperRAM read calibration). The write is refused only while a readout streams, the sweep
takes about 48 µs, and the losses start and end at known writes, so the testbench can tell which records are
missing. A HyperRAM reset would also lose records, but it clears the write position and the history with them.

## Fix

The new case trace_wrap_loss runs on the ring9 build of trace_wrap. Board A carries 64-byte fronthaul at line rate on
ports 0 to 3 and 64-byte backhaul at half rate with 4% bad FCS on ports 4 and 5, about 7.4 M records/s. CALIBRATION
is written at 123 µs and 200 µs after the traffic start, STATUS must read 0x3 (wrapped, ready) at 196 µs, and twelve
runts start on port 7 at 140 µs and on port 6 at 217 µs, well inside each hold-off. The write times place the first
loss record about 110 records before the end of the ring and the second about 100 after it.

With records lost, the scoreboard now finds each frame record by its egress cycle and each client drop record by its
port and cycle (2 cycles after the frame's arrival in every record of trace_wrap and of this case). Every frame or
drop with no record after the oldest frame record is lost and belongs to the first loss record taken 2 cycles or more
after it. Each loss record must count exactly its own, and the first one only when the ring's loss records add up to
DROPPED. After a CALIBRATION write, the record that each losing source kept last must come after the write, and
nothing of that source may be kept between its losses. The scoreboard writes these inputs to `ring_view_a.json` of the
run, and `scoreboard.py --ring-view` checks such a file alone. trace_wrap keeps its path through the old check.

## Runs

`FAP_TB_BUILD=/var/cache/fap-wt-wraploss/tb nice -n 15 python3 scripts/run_tb.py run trace_wrap_loss trace_wrap --jobs 2 --parallel 1`

```
PASS trace_wrap_loss (345 s)
    0 errors in 345 s
PASS trace_wrap (307 s)
    0 errors in 306 s
2 passed, 0 failed
```

The case simulates 934 µs, of which about 270 µs are traffic. A first run of the same case, checked by the scoreboard
before this change, gave 343 errors such as `a: frame record at ring index 98 (egress 15927) is not trunk frame 1819
of 1976`, because the frame records after a loss were compared with the wrong trunk frames.

| Figure | trace_wrap_loss A | trace_wrap A (as runs/40) |
|---|---|---|
| Records written (HyperRAM model) | 1,286 | 1,601 |
| Wraps, records overwritten | 2, 774 | 3, 1,089 |
| WRITE_POINTER, wrapped bit | 262, 1 | 65, 1 |
| Records read back | 512 (from index 262) | 512 (from index 65) |
| Frame, drop, loss, time records in the ring | 499, 11, 2, 0 | 492, 20, 0, 0 |
| CAPTURED, DROPPED | 1,283, 741 | 1,600, 0 |
| Loss records (ring index, count) | 398 and 369, 103 and 372 | none |
| Missing records found (frames + drops) | 355 + 14, 361 + 11 | none |
| Hold-off, first to last lost frame | 1,876 and 1,896 cycles (48.0, 48.5 µs) | none |

Both loss records add up to DROPPED, so both were held to their exact counts. The written count is CAPTURED, one time
record and the two loss records. Board B of both cases wrapped nothing and lost nothing (41 records written).

## Bad inputs

`make tb-trace-loss-check` passes the view of this run (`tests/cases/trace_loss_good/ring_a.json`, byte for byte the
one the final run wrote) and rejects five copies that `tests/cases/trace_loss_bad/generate.py` derives from it:

```
a: loss record at ring index 103 counts 373, but 372 records since the loss record before it are missing from the ring
a: loss record at ring index 398 counts 368, but 369 records since the loss record before it are missing from the ring
a: client7 lost records from cycle 13588 but kept none after the CALIBRATION write, sent at cycle 12906, so the record held through the hold-off is missing
a: frame record at ring index 440 repeats the one at 439
a: records lost from cycle 15034 with no CALIBRATION write before them
```

The copies that change a loss count change DROPPED with it, so that only the record's own count is wrong. The
target also fails with a view that is missing and with a failing view given as the good one.

## Not checked

- The exact hold-off edges are not known to the testbench. The held record is checked against the time the host
  event starts, which is about 24 cycles before the write lands, so a source that simply lost everything from the
  write on is caught only where its first record after the write comes more than that later (ports 4 to 7 here, not
  the uplink).
- A drop in the queue manager has no cycle in the log, so the loss check cannot place it, and losses by a full
  record FIFO are not in this case (cov_trace_storm has them, with a ring that does not wrap).
- The first loss record of a ring whose older loss records were overwritten is only held to a lower bound.
- The case has not run in the coverage build or on a netlist, and the rest of the list was not run. It reaches the
  CALIBRATION write to a working HyperRAM that doc/coverage_causes.csv lists as covered by no case.
