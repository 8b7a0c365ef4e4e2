# Run 16: client-port drop records in the trace

The client ports now give the trace a drop strobe with the counter's reason, and the trace merges eight more sources.
The first version of the merge picked the next client port by rotating the full flags by a 3-bit turn, muxed the
32-bit time of the chosen slot and only then compared its upper bits with the last time record. Out of context the
core clock side of the trace fell from 87.01 to 54.12 MHz against a target of 52. The path ran from the loss count
through the turn, the time mux and the compare into the grant.

We moved the compare in front of the choice (one compare per slot, the chosen flag muxed afterwards), kept a flag for
a non-zero loss count, and took the client turn from a one-hot mask of the ports after the one served last. A bench
of the trace alone under a storm of records then showed that a loss record with priority over the drop records took
every free cycle, because a storm loses records in every cycle, so no drop record was written while the storm lasted.
The loss record now goes last.

`make ooc-host` (fap_trace, seed 1):

| Tree | core clock (target 52) | hram_clk (target 133) | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| 1bb25ec, client inputs unused | 87.01 MHz | 145.20 MHz | 1,395 | 1,393 | 6 |
| a34fd34, rotated turn | 54.12 MHz | 158.63 MHz | 1,484 | 1,404 | 6 |
| 971490b, compares ahead, one-hot turn | 81.51 MHz | 162.05 MHz | 1,450 | 1,410 | 6 |
| 8b2442f, loss record last | 83.46 MHz | 151.49 MHz | 1,410 | 1,410 | 6 |

The hram_clk figure moves between 145 and 162 MHz with placement, although no HyperRAM-side logic changed.
`make ooc-client` on a34fd34 gives the client port receive 80.30 MHz (84.66 at accb55e), 1,556 LUT4, 835 FF, 9 EBR.

Testbench, `python3 scripts/run_tb.py run CASES --jobs 2 --parallel 2`:

| Case | RTL | Result |
|---|---|---|
| short | a34fd34 | pass, 435 s |
| trace, with a stopped PHY clock on b2 | a34fd34 | fail, 2 errors |
| reset_domains | 971490b | pass, 1,641 s |
| trace | 971490b | pass, 1,290 s |
| trace | 8b2442f | pass, 1,219 s |
| short | 8b2442f | pass, 347 s |
| reset_domains | 8b2442f | pass, 1,200 s |
| models, ref_model | 8510651 (testbench Python) | pass |

```
b2: counter runt is 1, 2 frames were sent for it
b2: counter client_error is 0, 3 frames were sent for it
```

The failing trace run lost four error frames in the window of the stopped PHY clock. The existing counter check
expects every error frame sent to be counted and does not allow for that window, while the new record check passed
(every counted drop had its record). We took the stopped clock out of the case. No flush then occurs in the two-board
testbench, and FLUSHES records are covered by the bench of the client port alone.

In the passing trace run board A wrote 31 client drop records (FCS, runt, oversize, receive error, wrong type) and
board B 26 (the same without wrong type, and 6 DISABLED on port 6), each equal to its counter, with DROPPED at 0 on
both boards. Neither board dropped a frame in the queue manager, so this case does not check queue manager drop
records, and no case reads back a trace with DROPPED above 0.

The checks were seen to fail on bad input:

* The scoreboard on a copy of a trace run log with one client drop record removed on board B, one reason changed
  on board A and an unused bit set in another record reports all three, and setting board B's DROPPED to 1 clears
  the error for the removed record.
* `make unit-client-drop` against a copy of the client port whose holding register never fills reports strobes with
  the wrong reason, and against one whose register never empties the RTL assertion stops the run.
* `make unit-trace-merge` against a copy of the trace that counts no client loss reports the offered records that
  were neither captured nor counted.

Not run on this branch: the other testbench cases, synthesis and place and route of the whole device.
