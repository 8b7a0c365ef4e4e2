# Run 52: midhaul frames that must abut, and the forced idle slot after a two-word frame

Tree: the RTL of release 3.1 (13443e1) with the abut check of the model and the cases mh_abut_65 and mh_abut_1522,
then the repaired RTL of acb3c80 (release 3.2).
The testbench was built and run with three compile jobs at nice 15 on a machine shared with other testbench runs
(load 4 to 6 on 15 cores).

## Cause

The specification lets the next midhaul commit take the free slot right after the last word of the frame ahead, so
midhaul frames abut, and it names the three cases in which a frame may still lose slots (Midhaul, Queue manager).
No check held the design to it. The model checked the slots inside each kind 3 frame, and a slot left idle between
two frames passed as long as every decision matched the replay of the logged heads. The queue manager of release
3.1 reads a midhaul head in only during the two cycles before that head's own commit, so each frame shows as a valid
head one cycle late and leaves one slot idle, however long before it was stored.

## Check

The model now judges each midhaul frame that follows a midhaul frame on the trunk and was stored early enough for
its head to be read in before the commit ahead of it, with no backhaul frame in the queue manager meanwhile. Such a
frame must start in the first slot after the frame ahead that is neither fronthaul nor the forced idle slot. The rule
is given in the specification, Verification. A case turns the check on with `midhaul_abut`.

```
FAP_TB_BUILD=/var/cache/fap-wt-abuttest/build/tb python3 scripts/run_tb.py run mh_abut_65 mh_abut_1522 --jobs 3 --parallel 2 --wall-limit 3000
```

## Results on release 3.1

| Case | Result | Errors | Judged frames | Slots lost | Other figures |
|---|---|---|---|---|---|
| mh_abut_65 | fail, 391 s | 4,699 abut, 2,525 over Bound_MH(0, 8), 481 over W_MH(0, 8), MH_LATE sum | 4,699 of 4,703 | 1 each | longest delay 3,258 cycles, MH_LATE_p 314 to 318, no drop |
| mh_abut_1522 | fail, 235 s | 17 abut | 17 of 26 | 1 each | no drop |

```
a: midhaul frame of port 5 in slots 4851-4853 was stored 9 cycles before the commit of the port 4 frame ahead of it in slots 4847-4849, and 1 free slot was lost between them (4850)
a: midhaul frame of port 7 took 1534 cycles, target 1532.1
sum a.uplink.mh_late0 + ... + a.uplink.mh_late7 is 2525, expected 0 to 0
a: midhaul frame of port 5 in slots 9649-9650 was stored 8 cycles before the commit of the port 2 frame ahead of it in slots 9600-9647, and 1 free slot was lost between them (9648)
```

In mh_abut_65 each 3-word frame takes 4 slots, 18,815 slots for 14,112 words, so the eight ports need 1.2 slots per
cycle. The first frame over 1,532.1 cycles was stamped 184 µs after the input started. In mh_abut_1522 the long
frames after a long frame lose two slots each. They were stored 8 to 40 cycles after the commit ahead of them, too
late for the two free read cycles, so the check does not judge them.

The midhaul cases mh_bound_65, mh_idle_stream, mh_forced_idle and mh_smoke, which do not ask for the check, pass
with the new model (433, 556, 288 and 415 s), and so do the model's unit tests. With the check turned on by hand,
release 3.1 loses no slot at the 501 frames that it judges in mh_forced_idle, where fronthaul slots leave the read
port free ahead of each commit. It judges no frame in mh_bound_65, whose saturated backhaul ports always keep a
frame in the queue manager, nor in mh_idle_stream.

```
FAP_TB_BUILD=/var/cache/fap-wt-abuttest/build/tb python3 scripts/run_tb.py run mh_bound_65 mh_idle_stream mh_forced_idle mh_smoke --jobs 3 --parallel 3 --wall-limit 3000
```

## Not checked

- No queue manager that abuts was run, so how many frames the check judges on one is estimated, not measured. In
  mh_abut_65 a design that keeps up stores each frame only about five cycles before the commit ahead of it, so the
  check may judge none. In mh_abut_1522 the judged frames rest on the slots that the long frames lose.
- The rule counts one ring read ahead for every other queue that holds a stored frame, which overstates the wait
  when those queues need no ring read, so frames stored 6 to 12 cycles ahead can go unjudged.
- Any backhaul frame in the queue manager keeps the check from judging the midhaul frames stored meanwhile, so
  it judges nothing under saturated backhaul. A backhaul frame that the queue manager drops before its commit is
  not seen by that condition.

## Cause in the queue manager

The read-ahead machine of `fap_queue_manager` dropped `pf_active` in the cycle that read word 1 of a head and took
its next pick only in the cycle after, which read nothing. A 3-word midhaul frame under a streaming midhaul frame
needs word 2 of the open frame and words 0 and 1 of the frame after the next commit, three of its three read
cycles, so the idle cycle made every such frame one slot late. The machine now takes the next midhaul pick, or the
frame behind a midhaul commit, in the cycle that reads word 1 (7bca713). Backhaul picks keep their old timing, so
the bench's run without midhaul still matches the queue manager of release 1.0 in every cycle.

The long frames of mh_abut_1522 that follow a long frame still lose two slots each. The read mux moves a 1522-byte
frame into the queue manager in 48 cycles, as fast as the trunk sends the frame ahead, so each is stored 8 to 40
cycles after the commit ahead of it. Its head can then be read in only in the two free read cycles before its own
commit, because the open frame takes every other read cycle. This is the first loss that the specification allows
(stored too late), and it ends once the queue manager holds a frame ahead of the trunk, as after each short frame.
Removing it needs a design change, either a head offered on word 0 with the corrected words passed straight to the
trunk, or words 0 and 1 taken from the write side, and is left open.

A unit bench run found a third case: frames of one queue, with no other queue waiting, committed one after another.
The frame after the next one is taken from the descriptor ring only when the next one moves up, so a frame of three
words is in the next register only one cycle before it must be read, and loses up to two slots. The bench run
`+abut` counts these separately.

## Cause in the scheduler

A two-word kind 3 frame committed in t with `since_idle` at 1,020 takes t + 2 and t + 3, and its commit forces
t + 4 (since cf17460). The next commit is allowed in t + 2, where `idle_pending` had switched `idle_due` off, so it
took t + 4. `allow` now also needs `idle_hold` low, which is `idle_pending` while slot t + 1 is not idle and is high
only in that cycle. No slot is lost, because t + 2 of that cycle is the forced slot (e749996). A new assertion
checks that the forced slot itself leaves idle.

## Results on the repaired RTL

```
FAP_TB_BUILD=<build> python3 scripts/run_tb.py run mh_abut_65 mh_abut_1522 mh_smoke --jobs 6 --parallel 3 --wall-limit 4000
FAP_TB_BUILD=<build> python3 scripts/run_tb.py run mh_idle_stream mh_forced_idle mh_bound_65 --jobs 8 --parallel 4 --wall-limit 3000
make unit-qm unit-qm-next unit-qm-split unit-qm-planted-readahead unit-scheduler
```

| Check | Release 3.1 | Repaired |
|---|---|---|
| mh_abut_65 | fail: 2,525 frames over 1,532.1 cycles, longest 3,258, MH_LATE_p 314 to 318, 4,699 abut errors | pass: longest midhaul delay 60 cycles, MH_LATE 0, no drop; the abut check judges no frame (each is stored about five cycles before the commit ahead) |
| mh_abut_1522 | fail: 17 abut errors | pass: 17 frames judged, none late; the 9 long frames after a long frame lose 2 slots each (stored too late) |
| mh_smoke, mh_idle_stream, mh_forced_idle, mh_bound_65 | pass | pass |
| `make unit-qm-next`, +abut run (lost cycles while two queues or more wait) | 14,840 of 15,980 lost cycles | 0 of 1,015 |
| `make unit-qm`, the run without midhaul against release 1.0 | pass | pass |
| `make unit-scheduler`, forced idle cases with and without assertions | 46 errors each | pass |

With `+abut_bytes` the bench's +abut run loses, with one queue waiting, 1,015 cycles in 150,436 at 3-word frames
(65 bytes, at most 2 before one commit), 4 at 4-word frames, none at 5 and 6 words, and 330 at 10-word frames (at
most 1). None is lost while two queues or more wait.

The repaired scheduler with the bench's own checks passes the three directed cases; the release 3.1 scheduler fails
them with the midhaul word at 1,024 cycles, the split words at 1,024 to 1,029, and the backhaul word in the forced
slot. The random runs of the bench give the same figures on both, so their seeds do not reach the case.

## More directed cases of the forced idle slot

The scheduler bench's directed run now has 21 cases: two- and three-word frames at 1,020 to 1,022 cycles after the
idle word, some with fronthaul on the slot at 1,024 cycles (and the one after), each followed by a midhaul, a split
and a whole backhaul commit. All pass on the repaired scheduler with and without its assertions. With fronthaul on
the slot at 1,024 no kind 3 word wants a slot, nothing is forced, and a whole backhaul frame committed next starts
in the first free slot after the fronthaul, 1,025 cycles after the idle word, with its own idle word after it. That
is the design since release 2.0 and what the rate matching derivation assumes; the specification now says that a
slot is forced only where a kind 3 word would take it. Scratch copies of the scheduler with faults in the forced
slot choice (the release 3.1 allow, the fronthaul mask taken after the choice, slot t + 3 late only from 1,022, far
placement blind to the pending slot, the idle decision a cycle early) each fail some of the cases.

## The planted prefetch fault

`make test` on acb3c80, the release's tree, failed at `unit-qm-planted-prefetch`: the copy that lets backhaul head
prefetches ahead of a waiting midhaul frame now loses at most 5 cycles before a commit, inside the limit of 8, so
the lost-cycle check passed it. Since the read-ahead picks in the cycle of word 1, a backhaul read taken first costs
no more than the losses the bound allows. The bench now checks the queue manager's pick itself, which must never
offer a backhaul head while a midhaul frame waits: the planted copy gives 2,682 misses, the repaired RTL none.
