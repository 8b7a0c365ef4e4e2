# Run 13: clock gates, testbench and out-of-context timing

Tree: branch `gates`, RTL of commit 5511866 (19 gates: eight client port receives, eight client transmitters, the
queue manager, both sides of trace capture). One Verilator build with the gate watches bound into every gated unit,
then `python3 scripts/run_tb.py run short r9 trace reset_domains gates --jobs 2 --parallel 2`. The machine was shared
with other jobs (load average about 25 on 15 cores), so the wall times below are about twice those of run 10.

```
RESULTS
```

## Planted fault

To show that the watch catches a flop that misses its enable, a copy of the tree had the `clock_on` term taken off
the packing block of `fap_client_rx` (`end else if (clock_on) begin` back to `end else begin`). Its gates run failed
within the configuration phase, before any traffic, on every client port of both boards:

```
FAIL gates (300 s)
    51 errors in 300 s
    the simulation did not finish
    testbench: gate a client0: state changed while the clock gate was closed
    testbench: gate a client1: state changed while the clock gate was closed
    ...
    testbench: gate b client7: state changed while the clock gate was closed
```

The run was given a wall-clock limit of 300 s, so it also reports that the simulation did not finish. The flop that
moved is `final_last`, which follows the byte count of every idle word. A missing enable on a flop that only moves
with frames is caught only once frames reach a stopped port, as ports a5, a6 and a7 of the gates case do.

The silicon lint was shown to fail in the same way: with `enable_latched` misspelt inside the `FAP_SILICON` branch
of `fap_clock_gate`, `make lint` passed and `make lint-silicon` stopped with "Can't find definition of variable:
'enable_latch'".

## Out of context

`make ooc-client`, `make ooc-qm`, `make ooc-trunk` and the trace alone (`make build/host/ooc/fap_trace.log`) on
commit 5511866, against the same targets on the tree before the gates (1bb25ec). Seed 1 is the committed seed of
each target; seeds 2 and 3 were run by hand with the same options.

OOCTABLE

## Where the enable costs time

CAUSE
