import os
import random
import tempfile
import unittest
import unittest.mock

import frames
import ref_model
import regmap
import scoreboard

HOLD = ref_model.HOLD


def client_line(board, port, stamp, arrival, length, digest, fcs_ok=1, error=0, ether_type=0xAEFE):
    return (f"CIN {board} {port} {stamp} {arrival} {length} {digest:016x} {fcs_ok} {error} {ether_type:04x} 0 "
            f"{stamp * 25.6:.3f} {arrival * 25.6:.3f}")


def trunk_line(board, first, length, digest, next_kind=0, error=0):
    words = frames.words_of(length)
    return f"TRK {board} {first} {first + words - 1} {words} {length} {error} {digest:016x} {next_kind} {first * 25.6:.3f}"


class Schedule:
    """A small independent scheduler that follows the rules, used to make logs that must pass."""

    def __init__(self, seed=1, fronthaul_ports=(0, 1, 2), backhaul_ports=(4, 5, 6), cycles=4000, enqueue_delay=60):
        self.random = random.Random(seed)
        self.fronthaul = []      # (arrival, port, length, digest, stamp)
        self.backhaul = []
        self.enqueue_delay = enqueue_delay
        serial = 1
        for port in fronthaul_ports:
            time = self.random.randint(0, 200)
            while time < cycles:
                length = self.random.choice([64, 65, 200, 700, 1522])
                reception = (length * 8 + 100) // 256 + 2
                self.fronthaul.append((time + reception, port, length, serial, time))
                serial += 1
                time += reception + self.random.randint(5, 400)
        for port in backhaul_ports:
            time = self.random.randint(0, 200)
            while time < cycles:
                length = self.random.choice([64, 100, 300, 900, 1500])
                reception = (length * 8 + 100) // 256 + 2
                self.backhaul.append((time + reception, port, length, serial, time))
                serial += 1
                time += reception + self.random.randint(5, 150)
        self.run()

    def run(self):
        slots = {}
        end = None
        placed = []
        for arrival, port, length, digest, stamp in sorted(self.fronthaul):
            first = arrival + HOLD if end is None else max(arrival + HOLD, end + 1)
            end = first + frames.words_of(length) - 1
            placed.append((first, end, arrival))
            for slot in range(first, end + 1):
                slots[slot] = digest
        self.placed = sorted(placed)
        self.trunk = {digest: None for *_, digest, _ in self.fronthaul}
        starts = {digest: first for (first, _, _), (_, _, _, digest, _) in
                  zip(self.placed, sorted(self.fronthaul))}
        self.trunk.update(starts)
        queues = {}
        pending = sorted(self.backhaul)
        busy_until = -1
        horizon = max(end or 0, max(arrival for arrival, *_ in pending)) + 2000
        for commit in range(0, horizon):
            for item in [item for item in pending if item[0] + self.enqueue_delay == commit]:
                queues.setdefault(item[1], []).append(item)
            start = commit + ref_model.COMMIT_LEAD
            if start <= busy_until or start in slots:
                continue
            gap = ref_model.LOOKAHEAD
            for first, last, arrival in self.placed:
                if first >= start and arrival <= commit - ref_model.KNOWN_LAG:
                    gap = min(first - start, gap)
                    break
            heads = [queue[0] for queue in queues.values() if queue]
            fitting = [item for item in heads if frames.words_of(item[2]) + 1 <= gap]
            if not fitting:
                continue
            chosen = min(fitting, key=lambda item: (item[0] + self.enqueue_delay, item[1]))
            queues[chosen[1]].pop(0)
            self.trunk[chosen[3]] = start
            busy_until = start + frames.words_of(chosen[2])

    def lines(self, board="a"):
        result = []
        everything = [(item, True) for item in self.fronthaul] + [(item, False) for item in self.backhaul]
        for (arrival, port, length, digest, stamp), fronthaul in everything:
            result.append(client_line(board, port, stamp, arrival, length, digest,
                                      ether_type=0xAEFE if fronthaul else 0x0800))
        starts = sorted((first, digest, length) for (arrival, port, length, digest, stamp), _ in everything
                        for first in [self.trunk[digest]] if first is not None)
        occupied = set()
        for first, digest, length in starts:
            occupied.update(range(first, first + frames.words_of(length)))
        for first, digest, length in starts:
            after = first + frames.words_of(length)
            result.append(trunk_line(board, first, length, digest, 1 if after in occupied else 0))
        return ["CRST a 1 1 0.0"] + result


def settings_for(fronthaul_ports):
    return ref_model.PortSettings({port: "fronthaul" if port in fronthaul_ports else "backhaul" for port in range(8)},
                                  {port: True for port in range(8)})


def check(lines, fronthaul_ports=(0, 1, 2), **options):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        options.setdefault("enqueue_slack", 100)
        return ref_model.check_board(ref_model.parse_log(path), "a", settings_for(fronthaul_ports), options)
    finally:
        os.remove(path)


class FronthaulTest(unittest.TestCase):
    def setUp(self):
        self.schedule = Schedule()
        self.lines = self.schedule.lines()

    def test_golden_schedule_passes(self):
        result = check(self.lines)
        self.assertEqual(result.errors, [])
        self.assertGreater(result.stats["fronthaul"], 20)
        self.assertGreater(result.stats["backhaul"], 20)
        self.assertGreater(result.stats["contended"], 0)

    def test_late_fronthaul_frame_fails(self):
        digest = sorted(self.schedule.fronthaul)[4][3]
        index = next(i for i, line in enumerate(self.lines) if line.startswith("TRK") and f"{digest:016x}" in line)
        fields = self.lines[index].split()
        digest = int(fields[7], 16)
        self.lines[index] = trunk_line("a", int(fields[2]) + 1, int(fields[5]), digest, int(fields[8]))
        errors = check(self.lines).errors
        self.assertTrue(any("the model says" in text for text in errors), errors)

    def test_lost_fronthaul_frame_fails(self):
        arrival, port, length, digest, stamp = sorted(self.schedule.fronthaul)[3]
        lines = [line for line in self.lines if not (line.startswith("TRK") and f"{digest:016x}" in line)]
        self.assertTrue(any("never left" in text for text in check(lines).errors))

    def test_bound(self):
        # four ports complete 1522-byte frames in one cycle: the last one is at the worst case, inside the bound
        lines = ["CRST a 1 1 0.0"]
        for port in range(4):
            lines.append(client_line("a", port, 1000 - 476, 1000, 1522, port + 1))
            lines.append(trunk_line("a", 1000 + HOLD + 48 * port, 1522, port + 1))
        result = check(lines, fronthaul_ports=(0, 1, 2, 3))
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["max_delay"], 476 + HOLD + 3 * 48 + 47)
        # a stamp three cycles earlier puts the last frame past the bound of 721.34
        lines[-2] = client_line("a", 3, 1000 - 479, 1000, 1522, 4)
        errors = check(lines, fronthaul_ports=(0, 1, 2, 3)).errors
        self.assertTrue(any("bound" in text for text in errors), errors)

    def test_tie_goes_to_lower_port(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 3, 900, 1000, 64, 1), client_line("a", 1, 900, 1000, 64, 2),
                 trunk_line("a", 1000 + HOLD, 64, 1, 1), trunk_line("a", 1002 + HOLD, 64, 2)]
        self.assertTrue(check(lines, fronthaul_ports=(1, 3)).errors)
        lines[3:] = [trunk_line("a", 1000 + HOLD, 64, 2, 1), trunk_line("a", 1002 + HOLD, 64, 1)]
        self.assertEqual(check(lines, fronthaul_ports=(1, 3)).errors, [])


class BackhaulTest(unittest.TestCase):
    def setUp(self):
        self.schedule = Schedule(seed=3)
        self.lines = self.schedule.lines()

    def trunk_of(self, digest):
        return next(i for i, line in enumerate(self.lines) if line.startswith("TRK") and f"{digest:016x}" in line)

    def test_overlap_fails(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 0, 600, 1000, 300, 1),
                 trunk_line("a", 1000 + HOLD, 300, 1),
                 client_line("a", 5, 10, 20, 64, 2, ether_type=0x0800),
                 trunk_line("a", 1000 + HOLD - 2, 64, 2, 1)]
        errors = check(lines, work_conserving=False).errors
        self.assertTrue(any("overlap" in text for text in errors), errors)
        lines[-1] = trunk_line("a", 1000 + HOLD - 3, 64, 2)
        self.assertEqual(check(lines, work_conserving=False).errors, [])

    def test_missing_idle_fails(self):
        index = next(i for i, line in enumerate(self.lines) if line.startswith("TRK") and "0800" not in line and
                     any(f"{item[3]:016x}" in line for item in self.schedule.backhaul))
        fields = self.lines[index].split()
        self.lines[index] = " ".join(fields[:8] + ["1"] + fields[9:])
        self.assertTrue(any("idle word" in text for text in check(self.lines).errors))

    def test_pick_rule(self):
        # two heads fit; the one that arrived 500 cycles earlier must go first
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 6, 90, 100, 64, 1, ether_type=0x0800),
                 client_line("a", 5, 590, 600, 64, 2, ether_type=0x0800)]
        good = lines + [trunk_line("a", 1000, 64, 1), trunk_line("a", 1003, 64, 2)]
        bad = lines + [trunk_line("a", 1000, 64, 2), trunk_line("a", 1003, 64, 1)]
        self.assertFalse([text for text in check(good, work_conserving=False).errors])
        errors = check(bad, work_conserving=False).errors
        self.assertTrue(any("older fitting head" in text for text in errors), errors)

    def test_idle_slot_with_fitting_head_fails(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 6, 90, 100, 64, 1, ether_type=0x0800),
                 client_line("a", 0, 500, 900, 1522, 2),
                 trunk_line("a", 900 + HOLD, 1522, 2),
                 trunk_line("a", 1100, 64, 1)]
        errors = check(lines).errors
        self.assertTrue(any("left idle" in text for text in errors), errors)
        self.assertFalse(check(lines, work_conserving=False).errors)

    def test_frame_too_long_for_gap_fails(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 0, 500, 1000, 1522, 2),
                 trunk_line("a", 1000 + HOLD, 1522, 2),
                 client_line("a", 6, 90, 100, 300, 1, ether_type=0x0800),
                 trunk_line("a", 1000 + HOLD - 10, 300, 1)]
        errors = check(lines, work_conserving=False).errors
        self.assertTrue(any("gap of" in text or "overlap" in text for text in errors), errors)

    def test_golden_schedule_exercises_the_pick(self):
        result = check(self.lines)
        self.assertEqual(result.errors, [])
        self.assertGreater(result.stats["multi_fit_commits"], 0)


class FrameTest(unittest.TestCase):
    def test_bad_frame_on_trunk_fails(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 4, 90, 100, 64, 1, fcs_ok=0, ether_type=0x0800),
                 trunk_line("a", 200, 64, 1)]
        self.assertTrue(any("should have been dropped" in text for text in check(lines).errors))

    def test_wrong_type_on_fronthaul_port_fails(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 0, 90, 100, 64, 1, ether_type=0x0800),
                 trunk_line("a", 100 + HOLD, 64, 1)]
        self.assertTrue(any("should have been dropped" in text for text in check(lines).errors))

    def test_unknown_and_duplicate_frames_fail(self):
        lines = ["CRST a 1 1 0.0",
                 client_line("a", 4, 90, 100, 64, 1, ether_type=0x0800),
                 trunk_line("a", 200, 64, 1), trunk_line("a", 300, 64, 1), trunk_line("a", 400, 64, 7)]
        errors = check(lines, work_conserving=False).errors
        self.assertTrue(any("sent twice" in text for text in errors))
        self.assertTrue(any("matches no client frame" in text for text in errors))


class TraceTest(unittest.TestCase):
    def records(self, result, offset=-1000, change=None):
        values = [(regmap.RECORD_TIME << 62) | 0]
        for frame in sorted(result.trunk, key=lambda item: item.last):
            client = frame.client
            gap = 0 if client.fronthaul else result.gaps[frame.hash]
            if change == "gap" and not client.fronthaul:
                gap = max(gap - 1, 0)
                change = None
            values.append(regmap.encode_frame_record(client.port, 0 if client.fronthaul else 2, client.length, gap,
                                                     frame.last - client.stamp, frame.last - offset))
        return values

    def test_trace_matches_trunk(self):
        result = check(Schedule(seed=5).lines())
        errors = ref_model.Result()
        summary = ref_model.check_trace(self.records(result), "a", result, errors)
        self.assertEqual(errors.errors, [])
        self.assertEqual(summary["matched"], len(result.trunk))

    def test_changed_decision_fails(self):
        result = check(Schedule(seed=5).lines())
        errors = ref_model.Result()
        ref_model.check_trace(self.records(result, change="gap"), "a", result, errors)
        self.assertTrue(errors.errors)

    def test_decode_record(self):
        value = regmap.encode_frame_record(5, 2, 1500, 17, 700, 0x12345)
        self.assertEqual(regmap.decode_record(value), {"type": 0, "egress": 0x12345, "offset": 700, "port": 5,
                                                       "class": 2, "bytes": 1500, "gap": 17, "err": 0})
        drop = (regmap.RECORD_DROP << 62) | (1 << 24) | (1 << 23) | (6 << 20) | 0x777
        self.assertEqual(regmap.decode_record(drop), {"type": 1, "cycle": 0x777, "port": 6, "queue": 1,
                                                      "reason": 1})


class PairTest(unittest.TestCase):
    def test_pair_compare(self):
        import json
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for run_dir, last in ((first, 100), (second, 100)):
                with open(os.path.join(run_dir, "result.json"), "w") as handle:
                    json.dump({"egress": {"a": {"01": [1, 2, 3, last]}, "b": {"02": [4, 5, 6, 7]}}}, handle)
            self.assertEqual(scoreboard.compare_pair(first, second), [])
            with open(os.path.join(second, "result.json"), "w") as handle:
                json.dump({"egress": {"a": {"01": [1, 2, 3, 101]}, "b": {"02": [4, 5, 6, 7]}}}, handle)
            self.assertTrue(scoreboard.compare_pair(first, second))



# MIDHAUL
def midhaul_trunk_line(board, slots, length, digest, error=0):
    runs = []
    for slot in slots:
        if runs and runs[-1][0] + runs[-1][1] == slot:
            runs[-1][1] += 1
        else:
            runs.append([slot, 1])
    text = ",".join(f"{start}:{count}" for start, count in runs)
    return (f"TMH {board} {slots[0]} {slots[-1]} {len(slots)} {length} {error} {digest:016x} {text} "
            f"{slots[0] * 25.6:.3f}")


def head_line(board, cycle, valid, midhaul, young, heads, held=0, due=0):
    values = " ".join(f"{(words << 11) | order:05x}" for words, order in heads)
    return f"QH {board} {cycle} {valid:02x} {midhaul:02x} {young:02x} {held:02x} {due:02x} {values}"


class MidhaulSchedule:
    """A cycle-by-cycle scheduler with midhaul and split backhaul, written from the rules and apart from the model,
    which makes the log of the probe: client frames, trunk frames, queue heads, enqueues, commits and slot
    announcements."""

    PREFETCH = 3    # a queue's next head is valid this many cycles after the commit of the one before

    def __init__(self, fronthaul=(), midhaul=(), backhaul=(), yield_cycles=128, horizon=None, deferral=True,
                 hold=True, split_wait=128, due_rule="enqueue", enqueue_delay=30, faults=()):
        # frames as (port, length, stamp, arrival); queued frames are enqueued enqueue_delay cycles after arrival
        self.yield_cycles = yield_cycles
        self.deferral = deferral
        self.hold = hold
        self.split_wait = split_wait
        self.due_rule = due_rule    # "enqueue" as specified; "head" counts the wait from the head, "now" is no wait
        # rules broken on purpose: "gap zero" splits at gap zero, "premises" splits over a valid or held midhaul
        # head, "yield" splits under the yield
        self.faults = set(faults)
        self.yield_due = 0      # yields while the oldest backhaul head was due and did not fit
        self.frames = []
        serial = 100
        for kind, items in (("F", fronthaul), ("M", midhaul), ("B", backhaul)):
            for port, length, stamp, arrival in items:
                serial += 1
                self.frames.append({"kind": kind, "port": port, "length": length, "stamp": stamp, "arrival": arrival,
                                    "digest": serial, "words": frames.words_of(length)})
        self.fronthaul_slots = {}
        end = None
        for frame in sorted((item for item in self.frames if item["kind"] == "F"),
                            key=lambda item: (item["arrival"], item["port"])):
            first = frame["arrival"] + HOLD if end is None else max(frame["arrival"] + HOLD, end + 1)
            end = first + frame["words"] - 1
            frame["slots"] = list(range(first, end + 1))
            for slot in frame["slots"]:
                self.fronthaul_slots[slot] = frame
        queued = sorted((item for item in self.frames if item["kind"] != "F"),
                        key=lambda item: (item["arrival"], item["port"]))
        for order, frame in enumerate(queued):
            frame["enqueue"], frame["order"] = frame["arrival"] + enqueue_delay, order
        self.horizon = horizon or max([item["arrival"] for item in self.frames] + [0]) + 6000
        self.run(queued)

    def known_gap(self, commit):
        start = commit + ref_model.COMMIT_LEAD
        for slot in range(start, start + ref_model.LOOKAHEAD):
            frame = self.fronthaul_slots.get(slot)
            if frame is not None and frame["arrival"] <= commit - ref_model.KNOWN_LAG:
                return slot - start
        return ref_model.LOOKAHEAD

    def run(self, queued):
        self.planned = {}
        self.commits = []
        self.announced = {}
        self.head_lines = []
        self.yields = 0
        self.deferrals = 0
        self.forced = 0
        self.splits = 0
        self.due_waits = 0
        self.passed = 0         # split commits that held back a younger head that fitted
        queues = {port: [item for item in queued if item["port"] == port] for port in range(8)}
        ready = {port: 0 for port in range(8)}
        busy_until = -1
        previous = None
        state_before = None
        for cycle in range(self.horizon):
            # decision from the heads of the cycle before
            if state_before is not None and cycle + ref_model.COMMIT_LEAD > busy_until:
                chosen, split = self.decide(state_before, cycle)
                if chosen is not None:
                    frame = queues[chosen].pop(0)
                    ready[chosen] = cycle + 1 + self.PREFETCH
                    self.commits.append((cycle, chosen, split))
                    busy_until = self.place(frame, cycle, split)
                    if queues[chosen]:
                        queues[chosen][0]["head_from"] = cycle + 1

            # heads of this cycle; an old midhaul head still being read in is held
            valid = midhaul = young = held = due = 0
            heads = []
            for port in range(8):
                head = queues[port][0] if queues[port] else None
                committed = self.commits and self.commits[-1][:2] == (cycle, port)
                if head is not None and head["enqueue"] <= cycle and cycle >= ready[port] and not committed:
                    valid |= 1 << port
                    midhaul |= (head["kind"] == "M") << port
                    young |= (head["kind"] == "M" and cycle - head["stamp"] < self.yield_cycles) << port
                    due |= self.due(head, cycle) << port
                    heads.append((head["words"], head["order"] & 0x7FF))
                elif head is not None and head["enqueue"] <= cycle and not committed:
                    held |= (head["kind"] == "M" and cycle - head["stamp"] >= self.yield_cycles) << port
                    heads.append((0, 0))
                elif committed:
                    last = [item for item in self.frames if item.get("commit") == cycle][0]
                    valid |= 1 << port
                    midhaul |= (last["kind"] == "M") << port
                    young |= (last["kind"] == "M" and cycle - last["stamp"] < self.yield_cycles) << port
                    due |= self.due(last, cycle) << port
                    heads.append((last["words"], last["order"] & 0x7FF))
                else:
                    heads.append((0, 0))
            state = (valid, midhaul, young, tuple(heads), held, due)
            if state != previous:
                self.head_lines.append(head_line("a", cycle, *state))
                previous = state
            state_before = state

    def due(self, frame, cycle):
        # qh_due of a backhaul head in this cycle
        if frame["kind"] != "B" or not self.split_wait:
            return False
        if self.due_rule == "now":
            return True
        since = frame.get("head_from", frame["enqueue"]) if self.due_rule == "head" else frame["enqueue"]
        return cycle - 1 - since >= self.split_wait

    def decide(self, state, cycle):
        valid, midhaul, young, heads, held, due = state
        gap = self.known_gap(cycle)
        oldest = lambda ports: min(ports, key=lambda port: heads[port][1]) if ports else None
        mids = [port for port in range(8) if valid >> port & 1 and midhaul >> port & 1]
        backs = [port for port in range(8) if valid >> port & 1 and not midhaul >> port & 1]
        fits = [port for port in backs if heads[port][0] + 1 <= gap and not (held and self.hold)]
        first = oldest(mids)
        due_head = oldest(backs)
        waiting = due_head is not None and bool(due >> due_head & 1) and heads[due_head][0] + 1 > gap
        if waiting and gap and "premises" in self.faults:
            self.splits += 1
            return due_head, True
        if first is not None:
            if self.yield_cycles and young >> first & 1:
                if fits:
                    self.yields += 1
                    self.yield_due += waiting
                    if waiting and "yield" in self.faults:
                        return due_head, True
                    return oldest(fits), False
                if gap == 0 and self.deferral:
                    self.deferrals += 1
                    return None, False
            return first, False
        if held and self.hold:
            return None, False
        if due_head is not None and due >> due_head & 1:
            if heads[due_head][0] + 1 <= gap:
                return due_head, False
            if gap == 0 and "gap zero" not in self.faults:
                self.due_waits += 1
                return None, False
            self.splits += 1
            self.passed += bool(fits)
            return due_head, True
        return oldest(fits), False

    def last_idle(self, slot):
        while slot in self.planned or slot in self.fronthaul_slots:
            slot -= 1
        return slot

    def place(self, frame, cycle, split=False):
        frame["commit"] = cycle
        frame["split"] = split
        start = cycle + ref_model.COMMIT_LEAD
        if frame["kind"] == "B" and not split:
            frame["slots"] = list(range(start, start + frame["words"]))
            for slot in frame["slots"]:
                self.planned[slot] = frame
            return frame["slots"][-1] + 1
        frame["slots"] = []
        idle = self.last_idle(start - 1)
        slot = start
        while len(frame["slots"]) < frame["words"]:
            if slot not in self.fronthaul_slots:
                if slot - idle >= ref_model.IDLE_SPACING:
                    idle = slot
                    self.forced += 1
                else:
                    frame["slots"].append(slot)
                    self.planned[slot] = frame
                    for ahead in (1, 2, 3):
                        if slot - ahead >= cycle + 1:
                            self.announced[slot - ahead] = self.announced.get(slot - ahead, 0) | 1 << (ahead - 1)
            slot += 1
        return frame["slots"][-1]

    def lines(self):
        result = ["CRST a -5000 1 0.0", f"QW a -5000 {self.split_wait}"]
        for frame in self.frames:
            result.append(client_line("a", frame["port"], frame["stamp"], frame["arrival"], frame["length"],
                                      frame["digest"], ether_type=0xAEFE if frame["kind"] == "F" else 0x0800))
        occupied = set(self.planned) | set(self.fronthaul_slots)
        for frame in self.frames:
            if "slots" not in frame:
                continue
            if frame["kind"] == "M" or frame.get("split"):
                result.append(midhaul_trunk_line("a", frame["slots"], frame["length"], frame["digest"]))
            else:
                after = frame["slots"][-1] + 1
                following = self.planned.get(after, {})
                next_kind = 0 if after not in occupied else 3 if following.get("kind") == "M" or \
                    following.get("split") else 1
                result.append(trunk_line("a", frame["slots"][0], frame["length"], frame["digest"], next_kind))
            if frame["kind"] != "F":
                result.append(f"QE a {frame['enqueue']} {frame['port']} {frame['order'] & 0x7FF}")
        result += self.head_lines
        result += [f"QC a {cycle} {port} {int(split)}" for cycle, port, split in self.commits]
        result += [f"QMS a {cycle} {bits}" for cycle, bits in sorted(self.announced.items())]
        return result

    def frame(self, kind, index=0):
        return [item for item in self.frames if item["kind"] == kind][index]


def midhaul_settings(fronthaul_ports, midhaul_ports):
    classes = {port: "fronthaul" if port in fronthaul_ports else "midhaul" if port in midhaul_ports else "backhaul"
               for port in range(8)}
    return ref_model.PortSettings(classes, {port: True for port in range(8)})


def check_midhaul(lines, fronthaul_ports=(0, 1), midhaul_ports=(4, 5), **options):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        options.setdefault("midhaul_delay_check", False)
        return ref_model.check_board(ref_model.parse_log(path), "a", midhaul_settings(fronthaul_ports, midhaul_ports),
                                     options)
    finally:
        os.remove(path)


def replace_line(lines, prefix, digest, new):
    index = next(i for i, line in enumerate(lines) if line.startswith(prefix) and f"{digest:016x}" in line)
    lines[index] = new


class MidhaulTest(unittest.TestCase):
    def traffic(self, seed=7, count=30):
        rng = random.Random(seed)
        fronthaul, midhaul, backhaul = [], [], []
        for port in (0, 1):
            time = rng.randint(0, 100)
            for _ in range(count):
                length = rng.choice([200, 700, 1522])
                reception = (length * 8 + 100) // 256 + 2
                fronthaul.append((port, length, time, time + reception))
                time += reception + rng.randint(20, 300)
        for port in (4, 5):
            time = rng.randint(0, 100)
            for _ in range(count):
                length = rng.choice([64, 300, 1522])
                reception = (length * 8 + 100) // 256 + 2
                midhaul.append((port, length, time, time + reception))
                time += reception + rng.randint(5, 200)
        for port in (6, 7):
            time = rng.randint(0, 100)
            for _ in range(count):
                length = rng.choice([64, 128, 400])
                reception = (length * 8 + 100) // 256 + 2
                backhaul.append((port, length, time, time + reception))
                time += reception + rng.randint(5, 100)
        return fronthaul, midhaul, backhaul

    def test_golden_schedule_passes(self):
        schedule = MidhaulSchedule(*self.traffic())
        result = check_midhaul(schedule.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["midhaul"], 60)
        self.assertGreater(result.stats["mh_cuts"], 0)
        self.assertEqual(result.counts["yields"], schedule.yields)
        self.assertGreater(schedule.yields, 0)
        self.assertGreater(result.stats["pick_checked"], 1000)
        self.assertGreater(result.stats["multi_fit_commits"], 0)

    def test_yield_on_and_off(self):
        traffic = self.traffic(seed=11)
        with_yield = MidhaulSchedule(*traffic)
        without = MidhaulSchedule(*traffic, yield_cycles=0)
        self.assertNotEqual(with_yield.commits, without.commits)
        self.assertEqual(check_midhaul(without.lines(), midhaul_yield=0).errors, [])
        self.assertEqual(check_midhaul(with_yield.lines(), midhaul_yield=128).errors, [])
        # each log told the other setting
        errors = check_midhaul(with_yield.lines(), midhaul_yield=0).errors
        self.assertTrue(any("give" in text for text in errors), errors)
        errors = check_midhaul(without.lines(), midhaul_yield=128).errors
        self.assertTrue(any("give" in text or "young" in text for text in errors), errors)

    def test_golden_schedule_defers(self):
        schedule = MidhaulSchedule(*self.traffic())
        result = check_midhaul(schedule.lines())
        self.assertGreater(schedule.deferrals, 0)
        self.assertEqual(result.stats["deferrals"], schedule.deferrals)
        self.assertEqual(result.stats["yields"], schedule.yields)

    def test_midhaul_words_abut(self):
        schedule = MidhaulSchedule(fronthaul=[(0, 700, 100, 320)],
                                   midhaul=[(4, 300, 40, 140), (5, 300, 50, 150)])
        lines = schedule.lines()
        self.assertEqual(check_midhaul(lines).errors, [])
        second = schedule.frame("M", 1)
        self.assertEqual(second["slots"][0], schedule.frame("M", 0)["slots"][-1] + 1)
        # the second frame one slot late leaves a free slot idle between the two
        replace_line(lines, "TMH", second["digest"], midhaul_trunk_line("a", [slot + 1 for slot in second["slots"]],
                                                                         300, second["digest"]))
        errors = check_midhaul(lines).errors
        self.assertTrue(any("left idle" in text or "decision" in text or "give" in text for text in errors), errors)

    def test_cut_by_fronthaul(self):
        schedule = MidhaulSchedule(fronthaul=[(0, 700, 100, 250)], midhaul=[(4, 1522, 0, 230)])
        lines = schedule.lines()
        result = check_midhaul(lines)
        self.assertEqual(result.errors, [])
        midhaul = schedule.frame("M")
        fronthaul = schedule.frame("F")
        self.assertLess(midhaul["slots"][0], fronthaul["slots"][0])
        self.assertGreater(midhaul["slots"][-1], fronthaul["slots"][-1])
        self.assertEqual(result.stats["mh_cuts"], 1)
        # resumed one slot after the first free one
        slots = [slot + 1 if slot > fronthaul["slots"][-1] else slot for slot in midhaul["slots"]]
        replace_line(lines, "TMH", midhaul["digest"], midhaul_trunk_line("a", slots, 1522, midhaul["digest"]))
        errors = check_midhaul(lines).errors
        self.assertTrue(any("left idle" in text for text in errors), errors)

    def test_forced_idle(self):
        # 26 full-size midhaul frames queued at once fill the trunk for more than 1,024 cycles
        midhaul = [(4 + index % 2, 1522, index, 500 + index) for index in range(26)]
        schedule = MidhaulSchedule(midhaul=midhaul)
        lines = schedule.lines()
        result = check_midhaul(lines)
        self.assertEqual(result.errors, [])
        self.assertEqual(schedule.forced, 1)
        self.assertEqual(result.counts["forced_idle"], 1)
        # the frame around the forced slot sent without it
        frame = next(item for item in schedule.frames if item["kind"] == "M" and
                     item["slots"][-1] - item["slots"][0] + 1 > item["words"])
        slots = list(range(frame["slots"][0], frame["slots"][0] + frame["words"]))
        replace_line(lines, "TMH", frame["digest"], midhaul_trunk_line("a", slots, 1522, frame["digest"]))
        errors = check_midhaul(lines).errors
        self.assertTrue(any("forced idle" in text or "after the last idle" in text for text in errors), errors)

    def test_midhaul_head_in_the_cycle_of_a_backhaul_commit(self):
        # the backhaul head is valid from cycle 99; the midhaul head shows first in cycle 100, the commit cycle
        idle = (0, 0)
        lines = ["CRST a 1 1 0.0", "QW a 1 0",
                 client_line("a", 6, 20, 60, 64, 1, ether_type=0x0800),
                 client_line("a", 4, 30, 70, 64, 2, ether_type=0x0800),
                 head_line("a", 90, 0, 0, 0, [idle] * 8),
                 head_line("a", 99, 0x40, 0, 0, [idle] * 6 + [(2, 5), idle]),
                 head_line("a", 100, 0x50, 0x10, 0x10, [idle] * 4 + [(2, 6), idle, (2, 5), idle]),
                 head_line("a", 101, 0x10, 0x10, 0x10, [idle] * 4 + [(2, 6), idle, idle, idle]),
                 head_line("a", 104, 0, 0, 0, [idle] * 8),
                 "QC a 100 6 0",
                 trunk_line("a", 102, 64, 1),
                 "QC a 103 4 0",
                 midhaul_trunk_line("a", [105, 106], 64, 2),
                 "QMS a 104 3", "QMS a 105 1"]
        self.assertEqual(check_midhaul(lines).errors, [])
        # the midhaul head taken in the cycle it became valid, as a scheduler using that cycle's heads would
        wrong = lines[:9] + ["QC a 100 4 0", midhaul_trunk_line("a", [102, 103], 64, 2), "QMS a 101 3",
                             "QMS a 102 1", "QC a 102 6 0", trunk_line("a", 104, 64, 1)]
        errors = check_midhaul(wrong).errors
        self.assertTrue(any("give port 6" in text for text in errors), errors)
        # the midhaul frame committed while the backhaul frame still waits for its idle word
        early = lines[:11] + ["QC a 102 4 0", midhaul_trunk_line("a", [105, 106], 64, 2), "QMS a 104 3",
                              "QMS a 105 1"]
        errors = check_midhaul(early).errors
        self.assertTrue(any("while a frame waits" in text for text in errors), errors)

    def test_one_frame_open_at_a_time(self):
        lines = ["CRST a 1 1 0.0", "QW a 1 0",
                 client_line("a", 6, 20, 60, 64, 1, ether_type=0x0800),
                 client_line("a", 4, 30, 70, 128, 2, ether_type=0x0800),
                 trunk_line("a", 201, 64, 1),
                 midhaul_trunk_line("a", [200, 203, 204, 205], 128, 2)]
        errors = check_midhaul(lines).errors
        self.assertTrue(any("still open" in text for text in errors), errors)

    def test_slot_announcements(self):
        schedule = MidhaulSchedule(fronthaul=[(0, 700, 100, 250)], midhaul=[(4, 1522, 0, 230)])
        lines = [line for line in schedule.lines() if not line.startswith("QMS")]
        errors = check_midhaul(lines).errors
        self.assertTrue(any("announced" in text for text in errors), errors)
        lines = schedule.lines() + [f"QMS a {schedule.frame('M')['slots'][-1]} 4"]
        errors = check_midhaul(sorted(lines, key=lambda line: line.startswith("QMS"))).errors
        self.assertTrue(any("carries no midhaul word" in text for text in errors), errors)

    def test_slot_announcements_at_core_reset(self):
        # frame committed in cycle 100, words in 102 and 103, core reset in 104
        lines = ["CRST a 1 1 0.0", "QW a 1 0", client_line("a", 4, 30, 70, 1522, 2, ether_type=0x0800),
                 "QC a 100 4 0",
                 "QMS a 101 7", "QMS a 102 7", "QMS a 103 7", "CRST a 104 0 2662.400 0 1", "TMHCUT a 102 2 102:2"]
        errors = check_midhaul(lines).errors
        self.assertFalse(any("carries no midhaul word" in text for text in errors), errors)
        errors = check_midhaul(lines[:-1]).errors
        self.assertEqual(sorted(text for text in errors if "carries no midhaul word" in text),
                         ["a: slot 102, announced on qm_mh_slot in cycle 101, carries no midhaul word",
                          "a: slot 103, announced on qm_mh_slot in cycle 101, carries no midhaul word",
                          "a: slot 103, announced on qm_mh_slot in cycle 102, carries no midhaul word"])

    def test_midhaul_delay_and_late_count(self):
        schedule = MidhaulSchedule(midhaul=[(4, 1522, 0, 476), (5, 64, 10, 40)])
        result = check_midhaul(schedule.lines(), midhaul_bound=500)
        self.assertEqual(result.errors, [])
        self.assertEqual(result.counts["mh_late"], [0, 0, 0, 0, 1, 0, 0, 0])
        # a frame held past the target of two fronthaul and two midhaul clients
        late = MidhaulSchedule(midhaul=[(4, 1522, -1400, 476)])
        errors = check_midhaul(late.lines(), midhaul_delay_check=True).errors
        self.assertTrue(any("target" in text for text in errors), errors)

    def test_midhaul_port_sent_as_data(self):
        lines = ["CRST a 1 1 0.0", client_line("a", 4, 30, 70, 64, 2, ether_type=0x0800), trunk_line("a", 200, 64, 2)]
        errors = check_midhaul(lines).errors
        self.assertTrue(any("with kind 1" in text for text in errors), errors)

    def test_trace_of_midhaul(self):
        schedule = MidhaulSchedule(fronthaul=[(0, 700, 100, 250)], midhaul=[(4, 1522, 0, 230)])
        result = check_midhaul(schedule.lines())
        frame = next(item for item in result.trunk if item.kind == ref_model.KIND_MIDHAUL)
        client = frame.client
        good = [(regmap.RECORD_TIME << 62),
                regmap.encode_frame_record(4, 1, 1522, 1, frame.last - client.stamp, frame.last)]
        fronthaul = next(item for item in result.trunk if item.kind == ref_model.KIND_DATA)
        good.append(regmap.encode_frame_record(0, 0, 700, 0, fronthaul.last - fronthaul.client.stamp, fronthaul.last))
        good = [good[0]] + sorted(good[1:], key=lambda value: value & 0xFFFFF)
        errors = ref_model.Result()
        summary = ref_model.check_trace(good, "a", result, errors)
        self.assertEqual(errors.errors, [])
        self.assertEqual(summary["midhaul"], 1)
        bad = [value if value >> 60 & 3 != 1 else value ^ (3 << 60) for value in good]
        errors = ref_model.Result()
        ref_model.check_trace(bad, "a", result, errors)
        self.assertTrue(errors.errors)



class PromptSchedule(MidhaulSchedule):
    # the next head of a port shows in the second cycle after the commit, the first that the rules allow
    PREFETCH = 1


class MidhaulAbutTest(unittest.TestCase):
    # MidhaulSchedule takes in every head as soon as it is stored, except the next head of the port just committed,
    # which shows three cycles after the commit. Frames of one port of three words or fewer therefore lose slots.
    LOST = "lost between them"

    def test_waiting_frames_abut(self):
        # full-size frames of two ports, all stored at once, cut by the frames of a fronthaul port
        midhaul = [(4 + index % 2, 1522, index, 500 + index) for index in range(16)]
        fronthaul = [(0, 200, 600 + 150 * index, 610 + 150 * index) for index in range(4)]
        schedule = MidhaulSchedule(fronthaul=fronthaul, midhaul=midhaul)
        result = check_midhaul(schedule.lines(), midhaul_abut=True)
        self.assertEqual(result.errors, [])
        # every pair, the first too, whose second frame is stored as the first is committed and long before it ends
        self.assertEqual(result.stats["abut_checked"], 15)
        self.assertGreater(result.stats["mh_cuts"], 0)

    @staticmethod
    def behind_a_long_frame(lead):
        # a full-size frame of port 5 stored lead cycles before the cycle two before the slot after the full-size
        # frame of port 4 ahead of it, which is committed long before
        ahead = MidhaulSchedule(midhaul=[(4, 1522, 0, 100)]).frame("M")
        arrival = ahead["slots"][-1] + 1 - ref_model.COMMIT_LEAD - lead - 30
        return MidhaulSchedule(midhaul=[(4, 1522, 0, 100), (5, 1522, arrival - 50, arrival)])

    def test_frame_stored_while_the_frame_ahead_streams(self):
        # judged from 4 + 0 + 6 cycles ahead, though stored after the commit of the frame ahead
        needed = ref_model.HEAD_ALONE + ref_model.READ_AHEAD
        for lead, judged in ((needed, 1), (needed - 1, 0)):
            schedule = self.behind_a_long_frame(lead)
            first, second = schedule.frame("M", 0), schedule.frame("M", 1)
            self.assertGreater(second["enqueue"], first["commit"] + 30)
            self.assertEqual(second["slots"][0], first["slots"][-1] + 1)
            result = check_midhaul(schedule.lines(), midhaul_abut=True)
            self.assertEqual(result.errors, [])
            self.assertEqual(result.stats["abut_checked"], judged)

    def test_judged_frame_one_slot_late_fails(self):
        schedule = self.behind_a_long_frame(ref_model.HEAD_ALONE + ref_model.READ_AHEAD)
        lines = schedule.lines()
        self.assertEqual(check_midhaul(lines, midhaul_abut=True).stats["abut_checked"], 1)

        # the slot after the frame ahead left idle, the frame otherwise whole
        first, second = schedule.frame("M", 0), schedule.frame("M", 1)
        slots = second["slots"][1:] + [second["slots"][-1] + 1]
        replace_line(lines, "TMH", second["digest"], midhaul_trunk_line("a", slots, 1522, second["digest"]))
        result = check_midhaul(lines, midhaul_abut=True)
        without = check_midhaul(lines).errors
        lost = [text for text in result.errors if text not in without]
        self.assertEqual(len(lost), 1, result.errors)
        self.assertIn(f"midhaul frame of port 5 in slots {slots[0]}-{slots[-1]}", lost[0])
        self.assertIn(f"after the port 4 frame in slots {first['slots'][0]}-{first['slots'][-1]}", lost[0])
        self.assertIn(f"1 free slot was lost between them ({second['slots'][0]})", lost[0])
        self.assertEqual((result.stats["abut_lost"], result.stats["abut_slots_lost"]), (1, 1))

    def test_lost_slots_fail(self):
        # 65-byte frames of one port, stored two cycles apart
        schedule = MidhaulSchedule(midhaul=[(4, 65, 2 * index, 60 + 2 * index) for index in range(10)])
        lines = schedule.lines()
        self.assertEqual(check_midhaul(lines).errors, [])
        result = check_midhaul(lines, midhaul_abut=True)
        lost = [text for text in result.errors if self.LOST in text]
        self.assertEqual(len(lost), result.stats["abut_checked"])
        self.assertGreater(len(lost), 3)
        self.assertEqual(result.stats["abut_slots_lost"], 2 * len(lost))
        self.assertTrue(any("2 free slots were lost between them" in text for text in lost), lost)
        self.assertEqual(check_midhaul(PromptSchedule(midhaul=[(4, 65, 2 * index, 60 + 2 * index)
                                                               for index in range(10)]).lines(),
                                       midhaul_abut=True).errors, [])

    def test_two_word_frames_of_one_queue(self):
        # The next head shows at the earliest in the second cycle after the commit, so a 64-byte frame of the same
        # port starts one slot after the frame ahead of it.
        midhaul = [(4, 64, index, 60 + index) for index in range(10)]
        schedule = PromptSchedule(midhaul=midhaul)
        first, second = schedule.frame("M", 4), schedule.frame("M", 5)
        self.assertEqual(second["slots"][0], first["slots"][-1] + 2)
        result = check_midhaul(schedule.lines(), midhaul_abut=True)
        self.assertEqual(result.errors, [])
        self.assertGreater(result.stats["abut_checked"], 3)
        errors = check_midhaul(MidhaulSchedule(midhaul=midhaul).lines(), midhaul_abut=True).errors
        self.assertTrue(any("2 free slots were lost" in text for text in errors), errors)

    def test_frame_stored_late_is_not_judged(self):
        # each frame stored after the commit of the one ahead of it
        schedule = MidhaulSchedule(midhaul=[(4, 65, 40 * index, 60 + 40 * index) for index in range(10)])
        result = check_midhaul(schedule.lines(), midhaul_abut=True)
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["abut_checked"], 0)

    def test_backhaul_in_the_queue_manager(self):
        # old frames of one port, as in test_lost_slots_fail, and a backhaul frame stored among them that the hold
        # flag keeps back until they have gone
        midhaul = [(4, 65, -300 + 2 * index, 60 + 2 * index) for index in range(10)]
        schedule = MidhaulSchedule(midhaul=midhaul, backhaul=[(6, 1522, -414, 62)])
        self.assertGreater(schedule.frame("B")["commit"], schedule.frame("M", 9)["commit"])
        result = check_midhaul(schedule.lines(), midhaul_abut=True)
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["abut_checked"], 0)
        alone = MidhaulSchedule(midhaul=midhaul)
        errors = check_midhaul(alone.lines(), midhaul_abut=True).errors
        self.assertTrue(any(self.LOST in text for text in errors), errors)

    def test_waiting_counts_the_queues_ahead(self):
        # Eight ports of 128-byte frames stored one cycle apart, each frame stored three cycles longer before the
        # first cycle that allows its commit than the frame before it. The one stored 10 cycles ahead is not judged,
        # because two other queues then hold frames whose ring reads may come first. Those stored 13 to 22 cycles
        # ahead, with three to five such queues, are judged.
        midhaul = [(port, 128, port, 60 + port) for port in range(8)]
        result = check_midhaul(MidhaulSchedule(midhaul=midhaul).lines(), fronthaul_ports=(),
                               midhaul_ports=tuple(range(8)), midhaul_abut=True)
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["abut_checked"], 4)


# A model without one rule: the same pick with the gap never zero, or with qh_held always low.
PICK = ref_model.pick


def pick_without_deferral(state, gap, yield_cycles, due=0):
    return PICK(state, max(gap, 1), yield_cycles, due)


def pick_without_hold(state, gap, yield_cycles, due=0):
    return PICK(None if state is None else state[:6] + (0,) + state[7:], gap, yield_cycles, due)


class MidhaulRuleTest(unittest.TestCase):
    def deferral_case(self, deferral=True):
        # a young 64-byte midhaul head and a 64-byte backhaul head both become valid inside a 48-word fronthaul frame
        return MidhaulSchedule(fronthaul=[(0, 1522, -176, 300)], midhaul=[(4, 64, 340, 360)],
                               backhaul=[(6, 64, 330, 362)], deferral=deferral)

    def hold_case(self, hold=True):
        # two old midhaul frames of one port; the backhaul head shows while the second is read in
        return MidhaulSchedule(midhaul=[(4, 64, 0, 200), (4, 64, 1, 201)], backhaul=[(6, 64, 150, 202)], hold=hold)

    def test_deferral(self):
        schedule = self.deferral_case()
        self.assertEqual(schedule.commits, [(398, 6, False), (401, 4, False)])
        result = check_midhaul(schedule.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["deferrals"], 7)
        self.assertEqual(result.counts["yields"], 1)

        # the midhaul head committed inside the fronthaul frame
        eager = self.deferral_case(deferral=False)
        self.assertEqual(eager.commits[0], (391, 4, False))
        errors = check_midhaul(eager.lines()).errors
        self.assertTrue(any("cycle 391: commit of port 4" in text and "defer rule" in text for text in errors), errors)

        # a model without the rule fails the right schedule
        with unittest.mock.patch.object(ref_model, "pick", pick_without_deferral):
            self.assertEqual(check_midhaul(eager.lines()).errors, [])
            errors = check_midhaul(schedule.lines()).errors
        self.assertTrue(any("cycle 391: commit of no port" in text for text in errors), errors)

    def test_hold(self):
        schedule = self.hold_case()
        self.assertEqual(schedule.commits, [(231, 4, False), (236, 4, False), (238, 6, False)])
        result = check_midhaul(schedule.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["holds"], 3)

        # the backhaul head let in while the old midhaul head is read in
        eager = self.hold_case(hold=False)
        self.assertEqual(eager.commits[1], (233, 6, False))
        errors = check_midhaul(eager.lines()).errors
        self.assertTrue(any("cycle 233: commit of port 6" in text and "held 10" in text for text in errors), errors)

        with unittest.mock.patch.object(ref_model, "pick", pick_without_hold):
            self.assertEqual(check_midhaul(eager.lines()).errors, [])
            errors = check_midhaul(schedule.lines()).errors
        self.assertTrue(any("cycle 233: commit of no port" in text for text in errors), errors)

    def test_hold_keeps_the_yield_back(self):
        # port 5's young head is the oldest valid one and port 6 fits, but port 4's old head is held
        idle = (0, 0)
        lines = ["CRST a 1 1 0.0", "QW a 1 0",
                 client_line("a", 6, 20, 60, 64, 1, ether_type=0x0800),
                 client_line("a", 5, 70, 90, 64, 2, ether_type=0x0800),
                 head_line("a", 90, 0, 0, 0, [idle] * 8),
                 head_line("a", 99, 0x60, 0x20, 0x20, [idle] * 5 + [(2, 5), (2, 6), idle], held=0x10),
                 head_line("a", 101, 0x40, 0, 0, [idle] * 6 + [(2, 6), idle]),
                 head_line("a", 104, 0, 0, 0, [idle] * 8),
                 "QC a 100 5 0",
                 midhaul_trunk_line("a", [102, 103], 64, 2), "QMS a 101 3", "QMS a 102 1",
                 "QC a 102 6 0",
                 trunk_line("a", 104, 64, 1)]
        result = check_midhaul(lines)
        self.assertEqual(result.errors, [])
        self.assertEqual(result.counts["yields"], 0)
        with unittest.mock.patch.object(ref_model, "pick", pick_without_hold):
            errors = check_midhaul(lines).errors
        self.assertTrue(any("cycle 100: commit of port 5" in text and "give port 6" in text for text in errors),
                        errors)

    def test_head_line_without_held(self):
        # a head line of the probe before qh_held, which would replay with no hold, is reported
        log = self.hold_case().lines()
        old = [" ".join(line.split()[:6] + line.split()[7:]) if line.startswith("QH a 232 ") else line
               for line in log]
        errors = check_midhaul(old).errors
        self.assertTrue(any("unreadable log line: QH a 232" in text for text in errors), errors)



# SPLIT BACKHAUL
def staggered(ports=(0, 1, 2, 3), length=512, count=12, start=200):
    # fronthaul at line rate, the ports evenly staggered
    period = (length + 20) / 3.2
    reception = (length * 8 + 100) // 256 + 2
    result = []
    for index in range(count):
        for slot, port in enumerate(ports):
            arrival = start + round(index * period + slot * period / len(ports))
            result.append((port, length, arrival - reception, arrival))
    return result


def queued(port, length, first, spacing, count):
    reception = (length * 8 + 100) // 256 + 2
    return [(port, length, first + index * spacing - reception, first + index * spacing) for index in range(count)]


def check_split(lines, midhaul_ports=(), **options):
    return check_midhaul(lines, fronthaul_ports=(0, 1, 2, 3), midhaul_ports=midhaul_ports, **options)


def with_wait(lines, value):
    return [f"QW a -5000 {value}" if line.startswith("QW a -5000 ") else line for line in lines]


class SplitTest(unittest.TestCase):
    def passing_case(self, **settings):
        # 1000-byte frames never fit the gaps of 24 to 27 slots; 64-byte frames of port 7 fit every gap
        backhaul = queued(6, 1000, 420, 300, 3) + queued(7, 64, 430, 27, 40)
        return MidhaulSchedule(fronthaul=staggered(), backhaul=backhaul, **settings)

    def midhaul_case(self, **settings):
        backhaul = queued(6, 1000, 420, 300, 3) + queued(7, 64, 430, 61, 20)
        return MidhaulSchedule(fronthaul=staggered(), midhaul=queued(5, 64, 425, 53, 25), backhaul=backhaul,
                               **settings)

    def test_due_head_that_fits_goes_whole(self):
        # four 1522-byte fronthaul frames hold the trunk from slot 352 to 543, so the head waits out W at gap zero
        schedule = MidhaulSchedule(fronthaul=[(port, 1522, -176, 300) for port in range(4)],
                                   backhaul=[(6, 64, 316, 320), (7, 64, 326, 330)])
        self.assertEqual(schedule.commits[0], (542, 6, False))
        self.assertGreater(schedule.due_waits, 0)
        result = check_split(schedule.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["due_whole"], 2)
        self.assertEqual(result.stats["due_waits"], schedule.due_waits)
        self.assertEqual(result.stats["split"], 0)

    def test_due_head_split_at_gap_zero_fails(self):
        schedule = MidhaulSchedule(fronthaul=[(port, 1522, -176, 300) for port in range(4)],
                                   backhaul=[(6, 64, 316, 320)], faults=("gap zero",))
        self.assertTrue(schedule.commits[0][2])
        errors = check_split(schedule.lines()).errors
        self.assertTrue(any("commit of port 6 split" in text and "due wait rule" in text for text in errors), errors)

    def test_due_head_that_does_not_fit_goes_split(self):
        schedule = self.passing_case()
        self.assertEqual(schedule.splits, 3)
        self.assertGreater(schedule.passed, 0)
        result = check_split(schedule.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["split"], 3)
        self.assertEqual(result.stats["split6"], 3)
        self.assertEqual(result.stats["split_passed"], schedule.passed)
        self.assertEqual(result.counts["splits"], [0, 0, 0, 0, 0, 0, 3, 0])
        self.assertEqual(result.counts["bh_frames"], 43)
        self.assertEqual(result.counts["mh_frames"], 0)
        self.assertEqual(result.counts["mh_cuts"], 0)
        self.assertGreater(result.stats["split_cuts"], 0)
        # each split frame is cut by fronthaul and resumes in the next free slot
        frame = next(item for item in schedule.frames if item.get("split"))
        self.assertGreater(frame["slots"][-1] - frame["slots"][0] + 1, frame["words"])

    def test_younger_fitting_head_passing_a_due_head_fails(self):
        # the gap-fit pick of release 2.0 on a log that says the wait is 128
        lines = with_wait(self.passing_case(split_wait=0).lines(), 128)
        errors = check_split(lines).errors
        self.assertTrue(any("commit of port 7" in text and "give port 6 split by the split passed rule" in text
                            for text in errors), errors)

    def test_split_word_moved_fails(self):
        schedule = self.passing_case()
        lines = schedule.lines()
        frame = next(item for item in schedule.frames if item.get("split"))
        slots = frame["slots"][:-1] + [frame["slots"][-1] + 1]
        while slots[-1] in schedule.fronthaul_slots:
            slots[-1] += 1
        replace_line(lines, "TMH", frame["digest"], midhaul_trunk_line("a", slots, 1000, frame["digest"]))
        errors = check_split(lines).errors
        self.assertTrue(any("left idle inside the kind 3 frame" in text for text in errors), errors)

    def test_split_flag_and_kind(self):
        schedule = self.passing_case()
        lines = schedule.lines()
        cycle, port, _ = next(item for item in schedule.commits if item[2])
        # the commit logged whole while its frame left split
        whole = [f"QC a {cycle} {port} 0" if line == f"QC a {cycle} {port} 1" else line for line in lines]
        errors = check_split(whole).errors
        self.assertTrue(any(f"cycle {cycle}: commit of port {port}, the heads" in text for text in errors), errors)
        self.assertTrue(any("left with kind 3" in text and "without a split commit" in text for text in errors),
                        errors)
        # a whole commit logged split
        cycle, port, _ = next(item for item in schedule.commits if not item[2])
        split = [f"QC a {cycle} {port} 1" if line == f"QC a {cycle} {port} 0" else line for line in lines]
        errors = check_split(split).errors
        self.assertTrue(any(f"split commit of port {port} in cycle {cycle} left whole" in text for text in errors),
                        errors)

    def test_no_split_while_midhaul_is_valid_or_held(self):
        schedule = self.midhaul_case()
        self.assertGreater(schedule.splits, 0)
        result = check_split(schedule.lines(), midhaul_ports=(5,))
        self.assertEqual(result.errors, [])
        self.assertEqual(result.counts["mh_frames"], 25)
        self.assertEqual(result.stats["split"], schedule.splits)
        eager = self.midhaul_case(faults=("premises",))
        errors = check_split(eager.lines(), midhaul_ports=(5,)).errors
        self.assertTrue(any("split, the heads" in text for text in errors), errors)

    def test_yield_never_splits(self):
        schedule = self.midhaul_case()
        self.assertGreater(schedule.yield_due, 0)
        self.assertEqual(check_split(schedule.lines(), midhaul_ports=(5,)).errors, [])
        splitting = self.midhaul_case(faults=("yield",))
        errors = check_split(splitting.lines(), midhaul_ports=(5,)).errors
        self.assertTrue(any("split, the heads" in text and "by the yield rule" in text for text in errors), errors)

    def test_wait_zero_gives_the_picks_of_release_2(self):
        release2 = self.passing_case(split_wait=0)
        self.assertEqual(release2.splits, 0)
        self.assertTrue(all(not split for _, _, split in release2.commits))
        result = check_split(release2.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.stats["split"], 0)
        # the port 6 frames fit no gap and leave whole once the fronthaul has ended
        end = max(release2.fronthaul_slots)
        self.assertTrue(all(frame.kind == ref_model.KIND_DATA and frame.first > end for frame in result.trunk
                            if frame.client.port == 6))
        errors = check_split(with_wait(self.passing_case().lines(), 0)).errors
        self.assertTrue(any("qh_due" in text for text in errors), errors)
        self.assertTrue(any("commit of port 6 split" in text for text in errors), errors)

    def test_wait_counted_from_the_head_fails(self):
        # a backlog of five 1000-byte frames: counted from the enqueue, each is due as soon as it is the head
        backhaul = queued(6, 1000, 420, 40, 5)
        schedule = MidhaulSchedule(fronthaul=staggered(count=16), backhaul=backhaul)
        self.assertEqual(schedule.splits, 5)
        self.assertEqual(check_split(schedule.lines()).errors, [])
        late = MidhaulSchedule(fronthaul=staggered(count=16), backhaul=backhaul, due_rule="head")
        self.assertNotEqual(late.commits, schedule.commits)
        errors = check_split(late.lines()).errors
        self.assertTrue(any("qh_due 00" in text for text in errors), errors)
        eager = MidhaulSchedule(fronthaul=staggered(count=16), backhaul=backhaul, due_rule="now")
        errors = check_split(eager.lines()).errors
        self.assertTrue(any("qh_due 40" in text for text in errors), errors)

    def test_forced_idle_cuts_a_split_frame(self):
        backhaul = queued(5, 1522, 300, 1, 10) + queued(6, 1522, 301, 1, 10) + queued(7, 1522, 302, 1, 10)
        schedule = MidhaulSchedule(fronthaul=staggered(count=24), backhaul=backhaul)
        self.assertEqual(schedule.splits, 30)
        self.assertGreater(schedule.forced, 0)
        result = check_split(schedule.lines())
        self.assertEqual(result.errors, [])
        self.assertEqual(result.counts["forced_idle"], schedule.forced)
        # the frame around the forced slot sent without it
        lines = schedule.lines()
        frame = next(item for item in schedule.frames if item.get("split") and any(
            slot not in schedule.fronthaul_slots for slot in range(item["slots"][0], item["slots"][-1])
            if slot not in item["slots"]))
        slots = []
        slot = frame["slots"][0]
        while len(slots) < frame["words"]:
            if slot not in schedule.fronthaul_slots:
                slots.append(slot)
            slot += 1
        replace_line(lines, "TMH", frame["digest"], midhaul_trunk_line("a", slots, 1522, frame["digest"]))
        errors = check_split(lines).errors
        self.assertTrue(any("forced idle" in text or "after the last idle" in text for text in errors), errors)

    def test_trace_of_a_split_frame(self):
        schedule = self.passing_case()
        result = check_split(schedule.lines())
        values = [regmap.RECORD_TIME << 62]
        for frame in sorted(result.trunk, key=lambda item: item.last):
            client = frame.client
            if client.fronthaul:
                code, gap, offset = 0, 0, (frame.last - client.stamp) & 0x1FFF
            elif frame.kind == ref_model.KIND_MIDHAUL:
                code, gap, offset = 3, result.cuts[frame.hash], frame.last - client.stamp
            else:
                code, gap, offset = 2, result.gaps[frame.hash], frame.last - client.stamp
            values.append(regmap.encode_frame_record(client.port, code, client.length, gap, offset, frame.last))
        errors = ref_model.Result()
        summary = ref_model.check_trace(values, "a", result, errors)
        self.assertEqual(errors.errors, [])
        self.assertEqual(summary["split"], 3)
        # a split frame recorded as whole backhaul
        bad = [value ^ (1 << 60) if value >> 60 == 3 else value for value in values]
        errors = ref_model.Result()
        ref_model.check_trace(bad, "a", result, errors)
        self.assertTrue(errors.errors)


class DueFlagsTest(unittest.TestCase):
    """qh_due from the enqueue cycle, sticky, mod 2^20 and cleared by a wait of 0, called at chosen cycles."""

    def flags(self, enqueues, waits):
        log = ref_model.empty_log()
        log["QE"] = [("a", cycle, port, order) for cycle, port, order in enqueues]
        log["QW"] = [("a", cycle, value) for cycle, value in waits]
        return ref_model.DueFlags("a", log, 0, 1 << 40, ref_model.Result())

    @staticmethod
    def state(cycle, order=5, port=6, midhaul=False):
        heads = [(0, 0)] * 8
        heads[port] = (32, order)
        return ("a", cycle, 1 << port, (1 << port) if midhaul else 0, 0, tuple(heads), 0, 0)

    def test_due_from_the_enqueue(self):
        flags = self.flags([(1000, 6, 5)], [(0, 128)])
        # due in cycle c when c - 1 - e >= W, so the scheduler commits it in t = e + W + 2
        self.assertEqual(flags.step(1128, self.state(1128)), 0)
        self.assertEqual(flags.step(1129, self.state(1129)), 0x40)
        self.assertEqual(flags.result.errors, [])

    def test_midhaul_head_is_never_due(self):
        flags = self.flags([(1000, 6, 5)], [(0, 128)])
        self.assertEqual(flags.step(5000, self.state(5000, midhaul=True)), 0)

    def test_modulo_and_sticky(self):
        wrap = ref_model.DUE_MODULO
        # seen as the head on both sides of the wrap: due stays up
        flags = self.flags([(1000, 6, 5)], [(0, 128)])
        self.assertEqual(flags.step(1200, self.state(1200)), 0x40)
        self.assertEqual(flags.step(1000 + wrap + 10, self.state(1000 + wrap + 10)), 0x40)
        # first seen after the wrap: up to W cycles late
        flags = self.flags([(1000, 6, 5)], [(0, 128)])
        self.assertEqual(flags.step(1001 + wrap + 10, self.state(1001 + wrap + 10)), 0)
        self.assertEqual(flags.step(1001 + wrap + 128, self.state(1001 + wrap + 128)), 0x40)

    def test_wait_writes(self):
        # a raised wait keeps a due head due, a wait of 0 clears it, and a lowered wait applies at once
        flags = self.flags([(1000, 6, 5), (2000, 6, 6)], [(0, 128), (1300, 1000), (1400, 0), (1500, 128),
                                                          (2100, 50)])
        self.assertEqual(flags.step(1200, self.state(1200)), 0x40)
        self.assertEqual(flags.step(1350, self.state(1350)), 0x40)
        self.assertEqual(flags.step(1450, self.state(1450)), 0)
        self.assertEqual(flags.step(1550, self.state(1550)), 0x40)
        self.assertEqual(flags.step(2051, self.state(2051, order=6)), 0)
        self.assertEqual(flags.step(2101, self.state(2101, order=6)), 0x40)

    def test_missing_enqueue_and_wait_fail(self):
        flags = self.flags([], [(0, 128)])
        self.assertEqual(flags.step(1200, self.state(1200)), 0)
        self.assertTrue(any("no enqueue logged" in text for text in flags.result.errors))
        flags = self.flags([(1000, 6, 5)], [])
        flags.step(1200, self.state(1200))
        self.assertTrue(any("no BACKHAUL_SPLIT_WAIT" in text for text in flags.result.errors))


class DropAllowanceTest(unittest.TestCase):
    class Case:
        def __init__(self, checks):
            self.checks = checks
            self.errors = []

        def error(self, text):
            self.errors.append(text)

    def test_allowances(self):
        case = self.Case({"drops_allowed": {"b4.no_room": 5, "a4.unplaceable": [1, 10], "a9.cap": 1, "a4.late": 2}})
        allowances = scoreboard.drop_allowances(case)
        self.assertEqual(allowances, {("b", 4, "no_room"): (0, 5), ("a", 4, "unplaceable"): (1, 10)})
        self.assertEqual(len(case.errors), 2)
        values = {("b", "downlink4.no_room"): 7, ("a", "qm4.unplaceable"): 0}
        case.errors = []
        scoreboard.check_drop_allowances(case, values, allowances)
        self.assertEqual(case.errors, ["b4: 7 no_room drops, 0 to 5 allowed",
                                       "a4: 0 unplaceable drops, 1 to 10 allowed"])
        self.assertEqual(scoreboard.allowed_drops(values, allowances, "b", 4, ("no_room",)), 5)
        values[("a", "qm4.unplaceable")] = 3
        case.errors = []
        scoreboard.check_drop_allowances(case, values, allowances)
        self.assertEqual(case.errors, ["b4: 7 no_room drops, 0 to 5 allowed"])
        self.assertEqual(scoreboard.allowed_drops(values, allowances, "a", 4, scoreboard.SOURCE_REASONS), 3)
        # a counter that was not read is an error, not a zero
        case.errors = []
        scoreboard.check_drop_allowances(case, {}, allowances)
        self.assertEqual(len(case.errors), 2)

if __name__ == "__main__":
    unittest.main()
