# Run 44: midhaul starts against busy page return banks

Tree: 946586b, with the RTL of release 2.0 unchanged. Planted fault 9 gives `fap_trunk_rx_midhaul` a third page
return bank that is never written, so `|bank_free` is always high and a midhaul start that ends no open frame is
admitted while both real banks still hold pages. It survived `make unit-trunk-mh` in runs/39. The bench's only case
with two quick drops (midhaul start refused while two drops return their pages) ends its second drop with the start
that is refused. That start takes the `&bank_free` branch, and there the third bank changes nothing.

## Change to the bench

The new case makes two midhaul drops a few cycles apart and then a midhaul start with no frame open. A bank drains
one page per cycle, so the start must come within about six cycles of the first drop. Two forms are sent:

- A 1522-byte frame to port 2 with a bad FCS (6 pages), at once a 64-byte frame to port 3 with the error bit on
  its last word (1 page), and in the next cycle a 1522-byte frame to port 2. It is refused, and two kind 1 frames
  (to port 2 and to fronthaul port 0) pass while it is suspended. A 300-byte midhaul frame follows it.
- A frame to port 3 ended by a kind 3 stomp after 46 words (6 pages), a frame to port 2 ended after two words by a
  kind 1 stomp (1 page), and then a 64-byte frame to port 3 with the error bit on its last word. If admitted, that
  frame would be dropped into a bank that still drains.

Each form checks that the refused frame counts in RX_FRAMES, RX_MH_FRAMES and DROP_NO_ROOM of its port and in no
other counter, that no port sends it, that every other frame arrives whole and in order, and that POOL_STATUS
shows 128 free pages and no shared charge at the end. The bench also counts, from inside the unit, the midhaul
starts that end no open frame and meet both banks busy. Each form must make exactly one. To see this check fail,
the bench was run once with 8 idle cycles after the second drop of the first form:

```
FAIL FCS and error drops: 0 midhaul starts met both banks busy, expected 1
FAIL port 2 sent a frame of 1522 bytes that no test expects in cycle 18289
```

The specification (Midhaul, Receive) and the trunk receive registers say that the start is refused and counted in
DROP_NO_ROOM. They do not say in so many words that the later words of a refused frame, its error end included,
are discarded without another count. The bench expects that, following the rule that a dropped frame is counted
once, under the first reason.

## Results

```
nice -n 15 make unit-trunk-mh
nice -n 15 make unit-trunk-mh-planted
nice -n 15 python3 scripts/mutants.py run --build build 9
```

| Check | Before (0475d4f) | After (946586b) |
|---|---|---|
| `make unit-trunk-mh` on the release RTL | PASS, 1,096 frames checked | PASS, 1,100 frames checked |
| Midhaul starts with both banks busy | 0 | 1 in each form, pages in a bank for 7 cycles |
| `make unit-trunk-mh-planted` | fails as it must | fails as it must |
| Row 9 (`mutants.py run 9`) | survived | caught, 16 FAIL lines |
| Wall time of `make unit-trunk-mh` from an empty build, load 25 to 29 | 43.2 and 45.7 s | 49.0, 49.7 and 52.4 s |
| Simulation alone | 0.61 to 0.66 s | 0.67 to 0.68 s |

On the copy of row 9 the first form fails on the frame that should have been refused, and the second loses a page:

```
FAIL port 2 sent a frame of 1522 bytes that no test expects in cycle 18281
FAIL midhaul start refused after an FCS drop and an error drop: DROP_NO_ROOM of port 2 stepped by 0, expected 1
FAIL midhaul start refused after two stomps: POOL_STATUS 0001687f, 127 pages free and 1 charged to the shared pool
FAIL midhaul start refused after two stomps: PORT_PAGES of port 2 is 1
```

Row 9 is back to `drawn` in `tests/mutants.csv`, so `make mutants` runs it. That is one more build and run of the
trunk receive bench, about 51 to 53 s with two compile jobs, beside the other rows.

## Not run

`make test`, `make mutants` over every row and the two-board cases were not run, and the CI time of `make test` was
not measured. The random mix draws other frames than before (754 kind 1 and 246 midhaul against 752 and 248). No
case reaches the drop of a midhaul frame cut for want of a page. The banks drain with no page returned by the read
side meanwhile. The cycle in which a start is first admitted again depends on which bank drains first, which the
specification leaves open, so it is not checked.
