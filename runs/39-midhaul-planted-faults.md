# Run 39: planted faults in the midhaul RTL

Tree: the RTL of e8e80c2. The CI cases of the two-board testbench (short and r9) set no port to
midhaul, so `scripts/mutants.py` gained kinds that draw only from the files that a bench of a unit alone compiles:
`queue` (unit-qm), `trunk-midhaul` (unit-trunk-mh) and `lvds` (unit-lvds-good). `--since 9ab1445` keeps the draw to
lines new or changed since release 1.0. The scheduler's bench fails on e8e80c2 for a rule that it does not know yet,
so the scheduler and read mux rows take the `design` kind (lint and tb-short).

```
mutants.py draw --seed 51 --count 2 --kind queue --scope rtl/uplink/fap_queue_manager.sv --since 9ab1445
mutants.py draw --seed 52 --kind design --scope rtl/uplink/fap_uplink_scheduler.sv --since 9ab1445
mutants.py draw --seed 53 --kind design --scope rtl/uplink/fap_uplink_read_mux.sv --since 9ab1445
mutants.py draw --seed 54 --count 2 --kind trunk-midhaul --scope rtl/trunk/fap_trunk_rx_midhaul.sv --since 9ab1445
mutants.py draw --seed 55 --count 2 --kind lvds --scope rtl/trunk/fap_lvds_tx.sv --since 9ab1445
```

The first draw was discarded before it was committed or run: it took the same queue manager line twice and a read
mux line inside an assertion. The draw now samples without repeats and skips lines under `ifndef SYNTHESIS`, and
the eight rows above (5 to 12) were drawn again with the same seeds and committed before any run.

## A check that could not run counted as a catch

The first run reported rows 5 and 6 caught by unit-qm. Both logs end in `fatal: not a git repository`, because
unit-qm takes the release 1.0 queue manager from `git show 9ab1445` and the mutant copy is no repository. The
script now points git at the tree's own git directory. Rerun, row 5 passes every unit-qm run and is missed, and
row 6 is caught by the bench itself.

## Results

| Row | Line | Operator | Check | Outcome | What fails |
|---|---|---|---|---|---|
| 5 | fap_queue_manager.sv:721 | eq_to_ne | unit-qm | survived, listed | every run passes |
| 6 | fap_queue_manager.sv:1357 | eq_to_ne | unit-qm | caught | `MISS 2161: queue 1 head shows 2 words, frame 110 has 3` |
| 7 | fap_uplink_scheduler.sv:147 | and_to_or | lint tb-short | caught by tb-short | `Assertion failed ... u_scheduler: more than one queue picked` at 2.70 µs in short and r9 |
| 8 | fap_uplink_read_mux.sv:94 | const_plus_one | lint tb-short | caught by lint | `%Warning-WIDTHTRUNC: ... expects 20 bits on the Assign RHS, but ... generates 21 bits` |
| 9 | fap_trunk_rx_midhaul.sv:61 | const_plus_one | unit-trunk-mh | survived, listed | the bench passes |
| 10 | fap_trunk_rx_midhaul.sv:162 | and_to_or | unit-trunk-mh | caught | `FAIL port 4 frame 73: byte 6 is 4c, expected 49` and a `$stop` in fap_mem_sdp |
| 11 | fap_lvds_tx.sv:150 | const_plus_one | unit-lvds-good | equivalent | |
| 12 | fap_lvds_tx.sv:152 | or_to_and | unit-lvds-good | caught | `WORDS_LOST 818, 873 data words refused, expected 1` |
| 13 | fap_lvds_tx.sv:145 | const_plus_one | unit-lvds-good | equivalent | |
| 14 | fap_lvds_tx.sv:151 | and_to_or | unit-lvds-good | caught | `unexpected word 01f3f97...` from 107.89 µs on |

Rows 11 and 13 widen `popped_kind` or its select by one bit. Yosys proves each copy of `fap_lvds_tx` equal to the
original (`proc`, `memory_map`, `async2sync`, `equiv_make`, `equiv_simple -seq 2`, `equiv_induct`, then
`equiv_status -assert`: 6,789 and 6,787 cells proven, 0 unproven). The same script on the copy of row 12 leaves
`send_stomp` unproven and fails. Row 13 was drawn with seed 56 in place of row 11, and row 14 with seed 57 in place
of row 13.

The two survivors are listed in the table with their reasons, and `make mutants` leaves them out until they are
named:

- Row 5 sets a midhaul frame's error flag on an uncorrectable read of any other kind and not on its own. unit-qm
  injects no data word error. mh_receive injects one into a midhaul frame in the queue manager and expects it
  stomped, but it is not in CI and was not run on this copy.
- Row 9 gives the trunk receive unit a third page return bank that is never written, so `|bank_free` is always
  high. A midhaul start is then admitted while both real banks drain, which needs two midhaul drops within a few
  cycles. Neither the bench nor any case makes them.

## Time

With two compile jobs on a machine loaded to about 17, rows 6, 8, 10, 12 and 14 took 178 s one after another, and
row 7 about 14 minutes, almost all of it the testbench build of its copy and the short and r9 runs. In CI the rows
run four side by side with `make -j8`, where row 7 is a third copy of tb-short beside rows 1 and 2. The CI time of
`make test` with the new rows was not measured.
