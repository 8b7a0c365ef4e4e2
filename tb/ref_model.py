#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import sys
from dataclasses import dataclass, field

import regmap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import midhaul_bound  # noqa: E402

HOLD = 52            # arrival to the first trunk word of an uncontended fronthaul frame
COMMIT_LEAD = 2      # backhaul commit to its first trunk word
KNOWN_LAG = 2        # a commit in cycle c knows the fronthaul frames that arrived by c - 2
LOOKAHEAD = 49       # the longest gap a commit can see, and the cap of the trace's gap field
ETHERTYPES_FRONTHAUL = (0xAEFE, 0xFC3D)
KIND_DATA, KIND_MIDHAUL = 1, 3
IDLE_SPACING = 1024  # the forced idle word leaves at least this many cycles after the idle word before it
MIDHAUL_BOUND = 1890  # reset value of MIDHAUL_BOUND
MIDHAUL_YIELD = 128   # reset value of MIDHAUL_YIELD
SPLIT_WAIT = 128      # reset value of BACKHAUL_SPLIT_WAIT
DUE_MODULO = 1 << 20  # the queue manager keeps bits 19:0 of the enqueue cycle
# qh_young is registered in the queue manager and again in the scheduler, so its edge may sit a cycle or two
# from the stamp plus Y as the probe counts it.
YOUNG_TOLERANCE = 2
REPORTED = 20         # errors of one kind printed before the rest are only counted
HEAD_ALONE = 4        # enqueue to the descriptor in the head, the fixed path's 6 to a valid head less two reads
RING_AHEAD = 7        # most ring reads of other queues ahead of a queue's own
READ_AHEAD = 6        # a read under way, the pick, words 0 and 1, and the head seen by the scheduler

# The enqueue cycle is inside the core. The read mux can spend 8 x 48 cycles on fronthaul before it copies a
# backhaul frame of up to 48 words, so a backhaul frame counts as queued only 450 cycles after its arrival.
ENQUEUE_SLACK = 450


def bound(fronthaul_ports):
    return 475.6 + 47.56 * fronthaul_ports + 55.47


def midhaul_target(fronthaul_ports, midhaul_ports, yield_cycles=MIDHAUL_YIELD):
    return midhaul_bound.target(fronthaul_ports, midhaul_ports, yield_cycles)


def midhaul_worst(fronthaul_ports, midhaul_ports, yield_cycles=MIDHAUL_YIELD):
    return midhaul_bound.worst(fronthaul_ports, midhaul_ports, yield_cycles)


def words_of(length):
    return (length + 31) // 32


def older(first, second):
    # enqueue order numbers are 11 bits, and the sign of their difference tells which is older
    return ((first - second) & 0x7FF) >= 0x400


@dataclass
class ClientFrame:
    board: str
    port: int
    stamp: int
    arrival: int
    length: int
    hash: str
    fcs_ok: bool
    error: bool
    ether_type: int
    stamp_time: float
    arrival_time: float
    eligible: bool = False
    optional: bool = False       # eligibility depends on a configuration change near its start
    fronthaul: bool = False
    midhaul: bool = False
    trunk: "TrunkFrame" = None

    @property
    def words(self):
        return words_of(self.length)


@dataclass
class TrunkFrame:
    board: str
    first: int
    last: int
    words: int
    length: int
    error: bool
    hash: str
    next_kind: int
    first_time: float
    client: ClientFrame = None
    kind: int = KIND_DATA
    slots: tuple = ()            # cycles of a kind 3 frame's words
    commit: int = None
    split: bool = False          # a backhaul frame committed split
    enqueue: int = None          # enqueue cycle of the head that the commit took

    @property
    def cycles(self):
        return self.slots if self.kind == KIND_MIDHAUL else range(self.first, self.last + 1)


@dataclass
class Result:
    errors: list = field(default_factory=list)
    stats: dict = field(default_factory=dict)
    egress: dict = field(default_factory=dict)     # hash -> (stamp, arrival, first, last) of fronthaul frames
    gaps: dict = field(default_factory=dict)       # hash -> gap at commit of backhaul frames
    cuts: dict = field(default_factory=dict)       # hash -> fronthaul frames started inside a kind 3 frame
    trunk: list = field(default_factory=list)      # trunk frames matched to client frames
    counts: dict = field(default_factory=dict)     # counter values of the last epoch
    reported: dict = field(default_factory=dict)

    def error(self, text, kind=None):
        if kind is not None:
            self.reported[kind] = self.reported.get(kind, 0) + 1
            if self.reported[kind] == REPORTED + 1:
                self.errors.append(f"further errors of the kind '{kind}' are only counted")
            if self.reported[kind] > REPORTED:
                return
        self.errors.append(text)

    def summarize(self):
        for kind, count in self.reported.items():
            if count > REPORTED:
                self.errors.append(f"{count} errors of the kind '{kind}' in all")


# LOG
def midhaul_slots(runs):
    slots = []
    for run in runs.split(","):
        start, count = run.split(":")
        slots.extend(range(int(start), int(start) + int(count)))
    return tuple(slots)


def empty_log():
    return {"CIN": [], "TRK": [], "TMHCUT": [], "CRST": [], "CLK": [], "CFLUSH": [], "QH": [], "QC": [], "QMS": [],
            "QE": [], "QW": [], "bad": [], "other": []}


def parse_log(path):
    log = empty_log()
    with open(path) as handle:
        for line in handle:
            # A line without its newline is the cut end of a simulation that was stopped; the run's own checks
            # report that it did not finish.
            if not line.endswith("\n"):
                break
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                parse_line(log, kind, fields)
            except (ValueError, IndexError):
                log["bad"].append(line.strip())
    return log


def parse_line(log, kind, fields):
    if kind == "CIN":
        log["CIN"].append(ClientFrame(
            board=fields[1], port=int(fields[2]), stamp=int(fields[3]), arrival=int(fields[4]),
            length=int(fields[5]), hash=fields[6], fcs_ok=fields[7] == "1", error=fields[8] == "1",
            ether_type=int(fields[9], 16), stamp_time=float(fields[11]), arrival_time=float(fields[12])))
    elif kind == "TRK":
        log["TRK"].append(TrunkFrame(
            board=fields[1], first=int(fields[2]), last=int(fields[3]), words=int(fields[4]),
            length=int(fields[5]), error=fields[6] == "1", hash=fields[7], next_kind=int(fields[8]),
            first_time=float(fields[9])))
    elif kind == "TMH":
        log["TRK"].append(TrunkFrame(
            board=fields[1], first=int(fields[2]), last=int(fields[3]), words=int(fields[4]),
            length=int(fields[5]), error=fields[6] == "1", hash=fields[7], next_kind=-1,
            first_time=float(fields[9]), kind=KIND_MIDHAUL, slots=midhaul_slots(fields[8])))
    elif kind == "TMHCUT":
        log["TMHCUT"].append((fields[1], int(fields[2]), midhaul_slots(fields[4])))
    elif kind == "QH":
        # board, cycle, then valid, midhaul, young, held and due as hex masks, then the eight heads
        if len(fields) != 16:
            raise ValueError(kind)
        heads = tuple((int(value, 16) >> 11, int(value, 16) & 0x7FF) for value in fields[8:16])
        log["QH"].append((fields[1], int(fields[2]), int(fields[3], 16), int(fields[4], 16), int(fields[5], 16),
                          heads, int(fields[6], 16), int(fields[7], 16)))
    elif kind == "QC":
        if len(fields) != 5 or fields[4] not in ("0", "1"):
            raise ValueError(kind)
        log["QC"].append((fields[1], int(fields[2]), int(fields[3], 16), fields[4] == "1"))
    elif kind == "QMS":
        log[kind].append((fields[1], int(fields[2]), int(fields[3], 16)))
    elif kind == "QE":
        if len(fields) != 5:
            raise ValueError(kind)
        log["QE"].append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
    elif kind == "QW":
        if len(fields) != 4:
            raise ValueError(kind)
        log["QW"].append((fields[1], int(fields[2]), int(fields[3])))
    elif kind in ("CRST", "CLK", "CFLUSH"):
        log[kind].append(fields[1:])
    else:
        log["other"].append(fields)


# CONFIGURATION IN TIME
class PortSettings:
    """Class and enable of each client port over time, from the register writes that were accepted."""

    def __init__(self, classes, enabled, margin_ns=2000.0):
        self.classes = {port: [(-1.0, value)] for port, value in classes.items()}
        self.enabled = {port: [(-1.0, value)] for port, value in enabled.items()}
        self.margin = margin_ns

    def change(self, table, port, time, value):
        if table[port][-1][1] != value:
            table[port].append((time, value))

    @staticmethod
    def value_at(history, time):
        value = history[0][1]
        for when, new in history:
            if when <= time:
                value = new
        return value

    def near_change(self, port, time):
        for table in (self.classes, self.enabled):
            if any(abs(time - when) < self.margin for when, _ in table[port][1:]):
                return True
        return False

    def at(self, port, time):
        return self.value_at(self.classes[port], time), self.value_at(self.enabled[port], time)

    def fronthaul_ports(self):
        return sum(1 for port in self.classes if self.classes[port][0][1] == "fronthaul" and self.enabled[port][0][1])

    def ever(self, name):
        # ports set to a class at any time of the run, for the midhaul bound
        return sum(1 for port in self.classes if any(value == name for _, value in self.classes[port]))


def classify(frame, settings):
    port_class, enabled = settings.at(frame.port, frame.stamp_time)
    good = frame.fcs_ok and not frame.error and 64 <= frame.length <= 1522 and enabled
    frame.fronthaul = port_class == "fronthaul"
    frame.midhaul = port_class == "midhaul"
    frame.eligible = good and (not frame.fronthaul or frame.ether_type in ETHERTYPES_FRONTHAUL)
    frame.optional = settings.near_change(frame.port, frame.stamp_time)


# FRONTHAUL CALENDAR
def place_fronthaul(frames):
    """Slots of every fronthaul frame, placed oldest arrival first with ties to the lower port."""
    slots = {}
    end = None
    for frame in sorted(frames, key=lambda item: (item.arrival, item.port)):
        first = frame.arrival + HOLD if end is None else max(frame.arrival + HOLD, end + 1)
        last = first + frame.words - 1
        slots[id(frame)] = (first, last)
        end = last
    return slots


class Calendar:
    # fronthaul slots in slot order

    def __init__(self, placed):
        self.entries = sorted(placed)          # (first, last, arrival)
        self.firsts = [entry[0] for entry in self.entries]

    def overlaps(self, first, last):
        index = bisect.bisect_right(self.firsts, last) - 1
        return index >= 0 and self.entries[index][1] >= first

    def gap(self, commit):
        start = commit + COMMIT_LEAD
        index = bisect.bisect_left(self.firsts, start)
        if index > 0 and self.entries[index - 1][1] >= start:
            return 0
        if index < len(self.entries) and self.entries[index][2] <= commit - KNOWN_LAG:
            return min(self.entries[index][0] - start, LOOKAHEAD)
        return LOOKAHEAD


# UPLINK CHECK
def epochs(log, board):
    # cycle ranges with the core out of reset
    spans = []
    start = None
    for fields in log["CRST"]:
        if fields[0] != board:
            continue
        cycle, value = int(fields[1]), fields[2] == "1"
        if value and start is None:
            start = cycle
        elif not value and start is not None:
            spans.append((start, cycle))
            start = None
    if start is not None:
        spans.append((start, 1 << 62))
    return spans


def check_board(log, board, settings, options=None):
    # uplink of one board against the scheduler rules
    options = options or {}
    slack = options.get("enqueue_slack", ENQUEUE_SLACK)
    result = Result()
    fronthaul_ports = settings.fronthaul_ports()
    limit = bound(fronthaul_ports)
    midhaul_ports = settings.ever("midhaul")
    fronthaul_ever = settings.ever("fronthaul")
    yield_cycles = options.get("midhaul_yield", MIDHAUL_YIELD)
    midhaul_limit = options.get("midhaul_bound", MIDHAUL_BOUND)
    stats = {"fronthaul": 0, "backhaul": 0, "bad": 0, "max_delay": 0, "bound": round(limit, 2),
             "fronthaul_ports": fronthaul_ports, "contended": 0, "same_arrival": 0, "adjacent_arrival": 0,
             "commits": 0, "multi_fit_commits": 0, "idle_checked": 0, "pick_checked": 0, "deferrals": 0, "holds": 0,
             "split": 0, "due_whole": 0, "due_waits": 0, "split_passed": 0, "due_checked": 0}
    if midhaul_ports:
        stats.update({"midhaul": 0, "midhaul_ports": midhaul_ports, "mh_max_delay": 0,
                      "mh_target": round(midhaul_target(fronthaul_ever, midhaul_ports, yield_cycles), 1),
                      "mh_worst": round(midhaul_worst(fronthaul_ever, midhaul_ports, yield_cycles), 1),
                      "mh_cuts": 0, "forced_idle": 0, "yields": 0, "mh_late": {}})
    for line in log["bad"]:
        result.error(f"unreadable log line: {line[:120]}", "unreadable log line")

    spans = epochs(log, board)
    for number, (start, end) in enumerate(spans):
        last_epoch = number == len(spans) - 1
        clients = [frame for frame in log["CIN"] if frame.board == board and start <= frame.stamp < end]
        trunk = [frame for frame in log["TRK"] if frame.board == board and start <= frame.first < end]
        for frame in clients:
            classify(frame, settings)
        by_hash = {}
        for frame in clients:
            if frame.hash in by_hash:
                result.error(f"{board}: two client frames with content {frame.hash}")
            by_hash[frame.hash] = frame

        # every trunk frame is a client frame, sent once and whole, with the kind of its class
        for frame in trunk:
            client = by_hash.get(frame.hash)
            if client is None:
                result.error(f"{board}: trunk frame at cycle {frame.first} matches no client frame")
                continue
            if client.trunk is not None:
                result.error(f"{board}: frame {frame.hash} of port {client.port} sent twice")
                continue
            client.trunk = frame
            frame.client = client
            result.trunk.append(frame)
            if not client.eligible and not client.optional:
                result.error(f"{board}: port {client.port} frame of {client.length} bytes at cycle {client.stamp} "
                             f"should have been dropped but left at cycle {frame.first}")
            if frame.length != client.length or frame.words != client.words:
                result.error(f"{board}: frame {frame.hash} has {frame.length} bytes in {frame.words} words on the "
                             f"trunk against {client.length} bytes")
            if frame.error:
                result.error(f"{board}: frame {frame.hash} left with its err bit set")
            # A backhaul frame may leave with kind 3 only when it was committed split, which the replay decides.
            if not client.optional and (client.midhaul or client.fronthaul) and \
                    (frame.kind == KIND_MIDHAUL) != client.midhaul:
                result.error(f"{board}: frame of port {client.port} left in cycle {frame.first} with kind "
                             f"{frame.kind}, its port is {'midhaul' if client.midhaul else 'fronthaul'}")

        # fronthaul calendar; frames near a configuration change count only if they left
        fronthaul = [frame for frame in clients if frame.fronthaul and frame.eligible and
                     (not frame.optional or frame.trunk is not None)]
        placed = place_fronthaul(fronthaul)
        calendar = Calendar([(placed[id(frame)][0], placed[id(frame)][1], frame.arrival) for frame in fronthaul])
        for frame in fronthaul:
            first, last = placed[id(frame)]
            stats["fronthaul"] += 1
            if first > frame.arrival + HOLD:
                stats["contended"] += 1
            if frame.trunk is None:
                if not options.get("fronthaul_loss_allowed", lambda item: False)(frame):
                    result.error(f"{board}: fronthaul frame of port {frame.port} (arrival {frame.arrival}) never left")
                continue
            if (frame.trunk.first, frame.trunk.last) != (first, last):
                result.error(f"{board}: fronthaul frame of port {frame.port} with arrival {frame.arrival} left in "
                             f"cycles {frame.trunk.first}-{frame.trunk.last}, the model says {first}-{last}")
            delay = frame.trunk.last - frame.stamp
            stats["max_delay"] = max(stats["max_delay"], delay)
            if delay > limit:
                result.error(f"{board}: fronthaul frame of port {frame.port} took {delay} cycles, bound {limit:.2f}")
            result.egress[frame.hash] = (frame.stamp, frame.arrival, frame.trunk.first, frame.trunk.last)

        arrivals = sorted((frame.arrival, frame.port) for frame in fronthaul)
        for (a0, p0), (a1, p1) in zip(arrivals, arrivals[1:]):
            if p0 != p1 and a1 == a0:
                stats["same_arrival"] += 1
            elif p0 != p1 and a1 == a0 + 1:
                stats["adjacent_arrival"] += 1

        # order per port
        for port in range(8):
            sent = [frame.trunk.first for frame in clients if frame.port == port and frame.trunk is not None]
            if sent != sorted(sent):
                result.error(f"{board}: frames of port {port} left out of order")

        # backhaul placement
        backhaul_trunk = sorted((frame for frame in trunk if frame.client is not None and frame.kind == KIND_DATA
                                 and not frame.client.fronthaul), key=lambda item: item.first)
        for frame in backhaul_trunk:
            stats["backhaul"] += 1
            if calendar.overlaps(frame.first, frame.last + 1):
                result.error(f"{board}: backhaul frame in cycles {frame.first}-{frame.last} and its idle word "
                             f"overlap a fronthaul slot")
            if frame.next_kind != 0:
                result.error(f"{board}: backhaul frame ending in cycle {frame.last} is not followed by an idle word")
            gap = calendar.gap(frame.first - COMMIT_LEAD)
            result.gaps[frame.hash] = gap
            if frame.words + 1 > gap:
                result.error(f"{board}: backhaul frame of {frame.words} words committed into a gap of {gap}")
        stats["bad"] += sum(1 for frame in clients if not frame.eligible)

        # kind 3 placement and the decisions, replayed from the queue heads where the probe logged them
        kind3_trunk = sorted((frame for frame in trunk if frame.kind == KIND_MIDHAUL), key=lambda item: item.first)
        midhaul_trunk = [frame for frame in kind3_trunk if frame.client is None or frame.client.midhaul]
        heads = [item for item in log["QH"] if item[0] == board and start <= item[1] < end]
        commits = [item for item in log["QC"] if item[0] == board and start <= item[1] < end]
        counts = {"mh_frames": 0, "mh_cuts": 0, "forced_idle": 0, "yields": 0, "mh_late": [0] * 8,
                  "splits": [0] * 8, "bh_frames": len(backhaul_trunk)}
        if heads:
            due = DueFlags(board, log, start, end, result)
            replay_decisions(board, trunk, heads, commits, calendar, end, yield_cycles, due, result, stats, counts)
        else:
            replay_backhaul(board, clients, backhaul_trunk, calendar, trunk, slack, options, result, stats)
        for frame in kind3_trunk:
            client = frame.client
            if client is None or client.midhaul or client.fronthaul or client.optional or frame.split:
                continue
            result.error(f"{board}: backhaul frame of port {client.port} left with kind 3 in cycle {frame.first} "
                         f"{'without a split commit' if heads else 'and the log has no queue heads to replay'}",
                         "kind 3 backhaul")
        if kind3_trunk or midhaul_ports:
            check_midhaul(board, trunk, kind3_trunk, backhaul_trunk, start, end, log, result, stats, counts)
        if midhaul_trunk or midhaul_ports:
            check_midhaul_delay(board, midhaul_trunk, midhaul_limit, fronthaul_ever, midhaul_ports, yield_cycles,
                                options, result, stats, counts)
        if options.get("midhaul_abut"):
            check_midhaul_abut(board, TrunkSlots(trunk, start), kind3_trunk, backhaul_trunk, result, stats)
        if last_epoch:
            result.counts = counts

    result.summarize()
    result.stats = stats
    return result


# SPLIT WAIT
class DueFlags:
    """qh_due as the queue manager must drive it, from each frame's enqueue cycle e and BACKHAUL_SPLIT_WAIT.

    A backhaul head is due in cycle c once (c - 1 - e) mod 2^20 >= W, with W as held in cycle c - 1. The flag stays
    up until the head leaves and every flag drops while W is 0. The scheduler sees the flag of the cycle before.
    """

    def __init__(self, board, log, start, end, result):
        self.board = board
        self.result = result
        self.enqueues = {}
        for item_board, cycle, port, order in log["QE"]:
            if item_board == board and start <= cycle < end:
                self.enqueues.setdefault((port, order), []).append(cycle)
        for cycles in self.enqueues.values():
            cycles.sort()
        # A wait logged in the release cycle is the reset value and holds from the start.
        waits = sorted((start - 1 if cycle == start else cycle, value) for item_board, cycle, value in log["QW"]
                       if item_board == board and start <= cycle < end)
        self.wait_cycles = [cycle for cycle, _ in waits]
        self.wait_values = [value for _, value in waits]
        self.flags = [None] * 8       # (order, due) of the head last seen valid
        self.reported = set()

    def wait(self, cycle):
        index = bisect.bisect_right(self.wait_cycles, cycle) - 1
        return self.wait_values[index] if index >= 0 else None

    def enqueue(self, port, order, cycle):
        cycles = self.enqueues.get((port, order), [])
        index = bisect.bisect_right(cycles, cycle) - 1
        return cycles[index] if index >= 0 else None

    def step(self, cycle, state):
        """Due mask of cycle `cycle` for the heads of that cycle. Called for every cycle in order."""
        wait = self.wait(cycle - 1)
        if wait is None:
            if "wait" not in self.reported:
                self.reported.add("wait")
                self.result.error(f"{self.board}: no BACKHAUL_SPLIT_WAIT logged before cycle {cycle}")
            wait = 0
        if state is None:
            return 0
        valid, midhaul, heads = state[2], state[3], state[5]
        if wait == 0:
            self.flags = [None] * 8
            return 0
        mask = 0
        for port in range(8):
            if not valid >> port & 1:
                continue
            if midhaul >> port & 1:
                self.flags[port] = None
                continue
            order = heads[port][1]
            flag = self.flags[port]
            if flag is not None and flag[0] == order and flag[1]:
                mask |= 1 << port
                continue
            enqueued = self.enqueue(port, order, cycle)
            if enqueued is None:
                if (port, order) not in self.reported:
                    self.reported.add((port, order))
                    self.result.error(f"{self.board}: head of port {port} with order {order} in cycle {cycle} has "
                                      f"no enqueue logged", "no enqueue")
                due = False
            else:
                age = cycle - 1 - enqueued
                due = age >= 0 and age % DUE_MODULO >= wait
            self.flags[port] = (order, due)
            mask |= due << port
        return mask


def replay_decisions(board, trunk, heads, commits, calendar, end, yield_cycles, due_flags, result, stats, counts):
    """Every allowed cycle's decision against the queue heads that the scheduler registered the cycle before.

    A commit in cycle t sees qh_valid, qh_words, qh_order, qh_midhaul, qh_young, qh_held and qh_due of t - 1. It is
    allowed while no backhaul word or its idle word and no kind 3 word waits for a slot at t + 2 or later. The pick
    is that of pick(), with qh_due computed here and the logged one only compared.
    """
    frames = {}
    for frame in sorted(trunk, key=lambda item: item.first):
        if frame.client is not None and not frame.client.fronthaul:
            frames.setdefault(frame.client.port, []).append(frame)
    taken = {port: 0 for port in range(8)}
    by_cycle = {}
    for _, cycle, port, split in commits:
        if cycle in by_cycle:
            result.error(f"{board}: two commits logged in cycle {cycle}")
        by_cycle[cycle] = (port, split)
    last_word = max([frame.last for frame in trunk] + [heads[0][1]])

    state = None
    index = 0
    busy_until = -1
    for cycle in range(heads[0][1] + 1, max(last_word, max(by_cycle, default=0)) + 1):
        while index < len(heads) and heads[index][1] <= cycle - 1:
            state = heads[index]
            index += 1
        due = due_flags.step(cycle - 1, state)
        if state is not None:
            backhaul = state[2] & ~state[3] & 0xFF
            if backhaul:
                stats["due_checked"] += 1
            if (state[7] ^ due) & backhaul or state[7] & state[2] & state[3] & 0xFF or \
                    (state[7] and due_flags.wait(cycle - 2) == 0):
                result.error(f"{board}: qh_due {state[7]:02x} in cycle {cycle - 1}, the enqueue cycles and the "
                             f"wait give {due:02x} for the valid backhaul heads {backhaul:02x}", "due")
        port, logged_split = by_cycle.get(cycle, (None, False))
        frame = None
        if port is not None:
            queue = frames.get(port, [])
            if taken[port] < len(queue):
                frame = queue[taken[port]]
                taken[port] += 1
            elif cycle < end - 1100 and cycle < last_word - 60:
                result.error(f"{board}: commit of port {port} in cycle {cycle} sent no frame", "commit sent no frame")
        if cycle + COMMIT_LEAD <= busy_until:
            if port is not None:
                result.error(f"{board}: commit of port {port} in cycle {cycle} while a frame waits for slots up to "
                             f"{busy_until}", "commit not allowed")
            continue

        expected, rule, candidates, split = pick(state, calendar.gap(cycle), yield_cycles, due)
        stats["pick_checked"] += 1
        if rule == "defer":
            stats["deferrals"] += 1
        elif rule == "hold":
            stats["holds"] += 1
        elif rule == "due wait":
            stats["due_waits"] += 1
        if expected != port or (port is not None and split != logged_split):
            valid, held = (0, 0) if state is None else (state[2], state[6])
            found = "no port" if port is None else f"port {port}{' split' if logged_split else ''}"
            wanted = "none" if expected is None else f"port {expected}{' split' if split else ''}"
            result.error(f"{board}: cycle {cycle}: commit of {found}, the heads of cycle {cycle - 1} (valid "
                         f"{valid:02x}, held {held:02x}, due {due:02x}, gap {calendar.gap(cycle)}) give {wanted}"
                         f"{f' by the {rule} rule' if rule else ''}", "decision")
        if port is None:
            continue
        stats["commits"] += 1
        if candidates >= 2:
            stats["multi_fit_commits"] += 1
        if expected == port and split == logged_split:
            if rule == "yield":
                counts["yields"] += 1
                stats["yields"] = stats.get("yields", 0) + 1
            elif rule == "due":
                stats["due_whole"] += 1
            elif rule == "split passed":
                stats["split_passed"] += 1
        if frame is None:
            # A frame committed this close to the end of the epoch and never seen whole was cut by the core
            # reset. It stays open until the reset, so the registered heads, which still show it in the cycle of
            # its commit, must not be taken for another commit.
            if end < 1 << 62 and cycle >= end - 1100:
                busy_until = end + COMMIT_LEAD
            continue
        frame.commit = cycle
        valid, midhaul, young, words = state[2], state[3], state[4], state[5][port][0]
        if valid >> port & 1:
            frame.enqueue = due_flags.enqueue(port, state[5][port][1], cycle)
        if valid >> port & 1 and words != frame.words:
            result.error(f"{board}: commit of port {port} in cycle {cycle} saw a head of {words} words and sent "
                         f"{frame.words}", "head words")
        if valid >> port & 1 and bool(midhaul >> port & 1) != frame.client.midhaul:
            result.error(f"{board}: commit of port {port} in cycle {cycle}: qh_midhaul and the frame's class differ",
                         "head class")
        if frame.kind == KIND_MIDHAUL and not frame.client.midhaul:
            frame.split = logged_split
        if logged_split and frame.kind != KIND_MIDHAUL:
            result.error(f"{board}: split commit of port {port} in cycle {cycle} left whole in cycle {frame.first}",
                         "split sent whole")
        if frame.kind == KIND_MIDHAUL:
            if frame.client.midhaul:
                age = cycle - 1 - frame.client.stamp
                if bool(young >> port & 1) != (age < yield_cycles) and abs(age - yield_cycles) > YOUNG_TOLERANCE:
                    result.error(f"{board}: midhaul head of port {port} was {age} cycles old in cycle {cycle - 1} "
                                 f"with qh_young {young >> port & 1}", "young")
            busy_until = frame.last
        else:
            if frame.first != cycle + COMMIT_LEAD:
                result.error(f"{board}: backhaul commit of port {port} in cycle {cycle} started in cycle "
                             f"{frame.first}", "backhaul start")
            busy_until = frame.last + 1
    for port, queue in frames.items():
        if taken[port] < len(queue):
            result.error(f"{board}: {len(queue) - taken[port]} frames of port {port} left with no commit")


def pick(state, gap, yield_cycles, due=0):
    """Port the scheduler commits from one cycle's registered heads, the rule that decided it beyond the plain pick
    ("yield", "defer", "hold", "due", "due wait", "split", "split passed" or None), how many heads it chose among,
    and whether the frame goes split."""
    if state is None:
        return None, None, 0, False
    valid, midhaul, young, heads, held = state[2], state[3], state[4], state[5], state[6]

    def oldest(ports):
        best = None
        for port in ports:
            if best is None or older(heads[port][1], heads[best][1]):
                best = port
        return best

    midhaul_heads = [port for port in range(8) if valid >> port & 1 and midhaul >> port & 1]
    backhaul_heads = [port for port in range(8) if valid >> port & 1 and not midhaul >> port & 1]
    fitting = [port for port in backhaul_heads if heads[port][0] + 1 <= gap]
    first_backhaul = oldest(backhaul_heads)
    first_due = first_backhaul is not None and bool(due >> first_backhaul & 1)
    # A held midhaul head keeps every backhaul head back, a yield and a split included.
    kept = bool(held and (fitting or first_due))
    if held:
        fitting = []
    first = oldest(midhaul_heads)
    candidates = len(midhaul_heads) + len(fitting)
    if first is not None:
        young_first = bool(yield_cycles and young >> first & 1)
        if young_first and fitting:
            return oldest(fitting), "yield", candidates, False
        if young_first and gap == 0:
            return None, "defer", candidates, False
        return first, "hold" if kept and young_first else None, candidates, False
    if held:
        return None, "hold" if kept else None, candidates, False

    # The oldest backhaul head, once due, goes whole if it fits and split otherwise, never at gap zero.
    if first_due:
        if heads[first_backhaul][0] + 1 <= gap:
            return first_backhaul, "due", candidates, False
        if gap == 0:
            return None, "due wait", candidates, False
        return first_backhaul, "split passed" if fitting else "split", max(candidates, 1), True
    return oldest(fitting), None, candidates, False


class TrunkSlots:
    """Slots of one epoch's trunk: fronthaul slots, the frame in each busy slot (None for a backhaul idle word) and
    the forced idle slot that follows from the idle words."""

    def __init__(self, trunk, start):
        self.start = start
        self.fronthaul = set()
        self.fronthaul_starts = []
        self.word_of = {}
        for frame in trunk:
            if frame.client is not None and frame.client.fronthaul:
                self.fronthaul.update(frame.cycles)
                self.fronthaul_starts.append(frame.first)
            for cycle in frame.cycles:
                self.word_of[cycle] = frame
            if frame.kind == KIND_DATA and frame.client is not None and not frame.client.fronthaul:
                self.word_of.setdefault(frame.last + 1, None)
        self.fronthaul_starts.sort()

        # busy stretches, so that the idle word before any slot is found at once
        self.stretches = []
        for cycle in sorted(cycle for cycle in self.word_of if self.word_of[cycle] is not None):
            if self.stretches and self.stretches[-1][1] == cycle - 1:
                self.stretches[-1][1] = cycle
            else:
                self.stretches.append([cycle, cycle])
        self.stretch_starts = [item[0] for item in self.stretches]

    def idle_before(self, slot):
        index = bisect.bisect_right(self.stretch_starts, slot - 1) - 1
        if index >= 0 and self.stretches[index][1] >= slot - 1:
            return self.stretches[index][0] - 1
        return slot - 1

    def forced_slot(self, previous):
        slot = max(previous + IDLE_SPACING, self.start + 1)
        while slot in self.fronthaul:
            slot += 1
        return slot

    def forced_idle(self, slot):
        return slot not in self.word_of and slot == self.forced_slot(self.idle_before(slot))


def check_midhaul(board, trunk, kind3_trunk, backhaul_trunk, start, end, log, result, stats, counts):
    """Kind 3 words, of midhaul frames and of split backhaul frames, take every free slot from two cycles after
    their commit: a slot that is neither fronthaul nor the forced idle slot. Only one non-fronthaul frame is open at
    a time, and an idle word leaves within 1,024 cycles of the one before wherever a kind 3 word would otherwise
    take the slot."""
    trunk_slots = TrunkSlots(trunk, start)

    # one non-fronthaul frame open at a time
    others = sorted([(frame.first, frame.last + 1, frame) for frame in backhaul_trunk] +
                    [(frame.first, frame.last, frame) for frame in kind3_trunk], key=lambda item: item[0])
    for (first0, last0, frame0), (first1, last1, frame1) in zip(others, others[1:]):
        if first1 <= last0:
            result.error(f"{board}: frame of port {frame1.client.port if frame1.client else '?'} starts in cycle "
                         f"{first1} while the frame from cycle {first0} is still open", "two frames open")

    # words in every free slot
    for frame in kind3_trunk:
        midhaul = frame.client is None or frame.client.midhaul
        if midhaul:
            counts["mh_frames"] += 1
            stats["midhaul"] = stats.get("midhaul", 0) + 1
        else:
            counts["splits"][frame.client.port] += 1
            counts["bh_frames"] += 1
            stats["split"] += 1
            stats[f"split{frame.client.port}"] = stats.get(f"split{frame.client.port}", 0) + 1
        begin = frame.first if frame.commit is None else frame.commit + COMMIT_LEAD
        own = set(frame.slots)
        for slot in range(begin, frame.last + 1):
            if slot in own or slot in trunk_slots.fronthaul:
                continue
            if slot in trunk_slots.word_of:
                result.error(f"{board}: slot {slot} inside the kind 3 frame of cycles {frame.first}-{frame.last} "
                             f"carries another frame", "midhaul slot taken")
                continue
            previous = trunk_slots.idle_before(slot)
            if slot != trunk_slots.forced_slot(previous):
                result.error(f"{board}: slot {slot} left idle inside the kind 3 frame of cycles {frame.first}-"
                             f"{frame.last}, {slot - previous} cycles after the idle word before", "midhaul idle")
                continue
            counts["forced_idle"] += 1
            stats["forced_idle"] = stats.get("forced_idle", 0) + 1
            # a slot forced while the frame streams, not at the first slot of its commit
            if slot > frame.first:
                stats["forced_idle_open"] = stats.get("forced_idle_open", 0) + 1
        starts = trunk_slots.fronthaul_starts
        cuts = bisect.bisect_left(starts, frame.last) - bisect.bisect_right(starts, frame.first)
        result.cuts[frame.hash] = cuts
        if midhaul:
            counts["mh_cuts"] += cuts
            stats["mh_cuts"] = stats.get("mh_cuts", 0) + cuts
        else:
            stats["split_cuts"] = stats.get("split_cuts", 0) + cuts

    # no midhaul word where the forced idle slot falls
    for first, last in trunk_slots.stretches:
        if last - first + 1 < IDLE_SPACING:
            continue
        slot = trunk_slots.forced_slot(first - 1)
        word = trunk_slots.word_of.get(slot)
        if slot <= last and word is not None and word.kind == KIND_MIDHAUL:
            result.error(f"{board}: midhaul word in slot {slot}, {slot - first + 1} cycles after the last idle word",
                         "forced idle missing")

    # slot announcements to the queue manager
    # A core reset ends the open frame, so slots from the reset cycle on are not filled, and the words that the
    # cut frame sent before it come from the probe's TMHCUT line.
    announced = {cycle: bits for item_board, cycle, bits in log["QMS"] if item_board == board and
                 start <= cycle < end}
    if kind3_trunk and log["QH"] and not announced:
        result.error(f"{board}: kind 3 frames left but no slot was announced on qm_mh_slot")
        return
    if not announced and not any(frame.commit is not None for frame in kind3_trunk):
        return
    for frame in kind3_trunk:
        if frame.commit is None:
            continue
        for slot in frame.slots:
            for ahead in (1, 2, 3):
                cycle = slot - ahead
                if cycle >= frame.commit + 1 and not announced.get(cycle, 0) >> (ahead - 1) & 1:
                    result.error(f"{board}: midhaul slot {slot} not announced on qm_mh_slot in cycle {cycle}",
                                 "slot announcement")
    midhaul_slots_all = {slot for frame in kind3_trunk for slot in frame.slots}
    midhaul_slots_all.update(slot for item_board, first, slots in log["TMHCUT"] if item_board == board and
                             start <= first < end for slot in slots)
    for cycle, bits in announced.items():
        for ahead in (1, 2, 3):
            if bits >> (ahead - 1) & 1 and cycle + ahead < end and cycle + ahead not in midhaul_slots_all:
                result.error(f"{board}: slot {cycle + ahead}, announced on qm_mh_slot in cycle {cycle}, carries no "
                             f"midhaul word", "slot withdrawn")


def slot_spans(slots):
    spans = []
    for slot in slots:
        if spans and spans[-1][1] == slot - 1:
            spans[-1][1] = slot
        else:
            spans.append([slot, slot])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)


def check_midhaul_abut(board, trunk_slots, kind3_trunk, backhaul_trunk, result, stats):
    """A midhaul frame N that waits for the midhaul frame P ahead of it takes the first free slot after P's last
    word, a slot that is neither fronthaul nor the forced idle slot.

    N waits when P and N follow each other among the non-fronthaul frames of the trunk, N comes right after P in
    enqueue order, no backhaul frame sat in the queue manager between N's enqueue and its commit, and N was stored
    at least HEAD_ALONE + k + READ_AHEAD cycles before the first cycle that allows its commit, two cycles before
    that free slot. k, at most RING_AHEAD, counts the other queues that held a stored frame at N's enqueue and so
    may have had their ring reads first. When N is of P's own queue, the committed head fills the head registers in
    the cycle after P's commit, so N may start as late as the fifth slot after that commit.
    """
    for name in ("abut_checked", "abut_lost", "abut_slots_lost"):
        stats.setdefault(name, 0)
    midhaul = [frame for frame in kind3_trunk if frame.client is not None and frame.client.midhaul]
    unknown = [frame for frame in midhaul if frame.commit is None or frame.enqueue is None]
    if unknown:
        result.error(f"{board}: the abut check has no commit or enqueue cycle for {len(unknown)} midhaul frames, the "
                     f"first in slot {unknown[0].first}")
    known = [frame for frame in midhaul if frame.commit is not None and frame.enqueue is not None]
    judged = {id(frame) for frame in known}
    stored = sorted(known, key=lambda frame: frame.enqueue)
    next_stored = {id(first): second for first, second in zip(stored, stored[1:])}

    # Every queued frame from its enqueue to its commit; its arrival and last word stand in where the replay has
    # neither.
    queued = [frame for frame in backhaul_trunk + kind3_trunk if frame.client is not None]
    spans = [(frame.client.arrival if frame.enqueue is None else frame.enqueue,
              frame.last if frame.commit is None else frame.commit, frame) for frame in queued]
    backhaul = [(begin, end) for begin, end, frame in spans if not frame.client.midhaul]

    # queues holding a stored frame at each enqueue, in one sweep
    events = sorted([(begin, 0, frame.client.port) for begin, end, frame in spans] +
                    [(end, 1, frame.client.port) for begin, end, frame in spans])
    holding = {}
    held_at = {}
    index = 0
    for frame in stored:
        while index < len(events) and events[index][:2] <= (frame.enqueue, 0):
            cycle, leaving, port = events[index]
            holding[port] = holding.get(port, 0) + (-1 if leaving else 1)
            index += 1
        held_at[id(frame)] = sum(1 for port, count in holding.items() if count > 0 and port != frame.client.port)

    others = sorted(backhaul_trunk + kind3_trunk, key=lambda frame: frame.first)
    for ahead, frame in zip(others, others[1:]):
        if id(ahead) not in judged or id(frame) not in judged or next_stored.get(id(ahead)) is not frame:
            continue
        free = ahead.last + 1
        while free in trunk_slots.fronthaul or trunk_slots.forced_idle(free):
            free += 1
        lead = free - COMMIT_LEAD - frame.enqueue
        if lead < HEAD_ALONE + min(held_at[id(frame)], RING_AHEAD) + READ_AHEAD:
            continue
        if any(begin <= frame.commit and end >= frame.enqueue for begin, end in backhaul):
            continue
        stats["abut_checked"] += 1
        earliest = free
        if frame.client.port == ahead.client.port:
            earliest = max(earliest, ahead.commit + 3 + COMMIT_LEAD)
        lost = [slot for slot in range(earliest, frame.first)
                if slot not in trunk_slots.fronthaul and not trunk_slots.forced_idle(slot)]
        if not lost:
            continue
        stats["abut_lost"] += 1
        stats["abut_slots_lost"] += len(lost)
        result.error(f"{board}: midhaul frame of port {frame.client.port} in slots {frame.first}-{frame.last} was "
                     f"stored {lead} cycles before the first cycle that allows its commit, after the port "
                     f"{ahead.client.port} frame in slots {ahead.first}-{ahead.last}, and {len(lost)} free "
                     f"{'slot was' if len(lost) == 1 else 'slots were'} lost between them ({slot_spans(lost)})",
                     "midhaul abut")


def check_midhaul_delay(board, midhaul_trunk, midhaul_limit, fronthaul_ports, midhaul_ports, yield_cycles, options,
                        result, stats, counts):
    target = midhaul_target(fronthaul_ports, midhaul_ports, yield_cycles)
    worst = midhaul_worst(fronthaul_ports, midhaul_ports, yield_cycles)
    for frame in midhaul_trunk:
        if frame.client is None:
            continue
        delay = frame.last - frame.client.stamp
        stats["mh_max_delay"] = max(stats["mh_max_delay"], delay)
        if delay > midhaul_limit:
            counts["mh_late"][frame.client.port] += 1
            stats["mh_late_frames"] = stats.get("mh_late_frames", 0) + 1
            key = str(frame.client.port)
            stats["mh_late"][key] = stats["mh_late"].get(key, 0) + 1
        if not options.get("midhaul_delay_check", True):
            continue
        if delay > target:
            result.error(f"{board}: midhaul frame of port {frame.client.port} took {delay} cycles, target "
                         f"{target:.1f}", "midhaul target")
        elif delay > worst:
            result.error(f"{board}: midhaul frame of port {frame.client.port} took {delay} cycles, above the "
                         f"derived worst case {worst:.1f}", "midhaul worst case")


def replay_backhaul(board, clients, backhaul_trunk, calendar, trunk, slack, options, result, stats):
    """Pick rule and work conservation, as far as the core boundary shows them.

    The enqueue cycle is inside the core, so a head counts only once it arrived `slack` cycles before the commit,
    and one head is older than another only when their arrivals are more than `slack` apart.
    """
    queues = {}
    for frame in sorted(clients, key=lambda item: item.arrival):
        if frame.eligible and not frame.fronthaul and not frame.optional:
            queues.setdefault(frame.port, []).append(frame)

    pointer = {}

    def head(port, commit):
        # The oldest frame of the port not sent before the commit, or None when a dropped frame might be the head.
        # Commits only grow within one sweep, so the search starts where the last one ended.
        frames = queues.get(port, [])
        index = pointer.get(port, 0)
        while index < len(frames) and frames[index].trunk is not None and \
                frames[index].trunk.first < commit + COMMIT_LEAD:
            index += 1
        pointer[port] = index
        if index == len(frames) or frames[index].trunk is None:
            return None
        return frames[index]

    for frame in backhaul_trunk:
        commit = frame.first - COMMIT_LEAD
        gap = calendar.gap(commit)
        stats["commits"] += 1
        fitting = 0
        for port in queues:
            candidate = head(port, commit)
            if candidate is None or candidate.arrival + slack > commit:
                continue
            if candidate.words + 1 <= gap:
                fitting += 1
                if candidate is not frame.client and candidate.arrival + slack < frame.client.arrival + 1:
                    result.error(f"{board}: commit in cycle {commit} took port {frame.client.port} (arrival "
                                 f"{frame.client.arrival}) over the older fitting head of port {port} (arrival "
                                 f"{candidate.arrival})")
        stats["pick_checked"] += 1
        if fitting >= 2:
            stats["multi_fit_commits"] += 1

    if not options.get("work_conserving", True) or not trunk:
        return
    pointer.clear()
    busy = set()
    mandatory_idle = set()
    for frame in trunk:
        busy.update(range(frame.first, frame.last + 1))
        if frame.client is not None and not frame.client.fronthaul:
            mandatory_idle.add(frame.last + 1)
    start = min(frame.first for frame in trunk)
    end = max(frame.last for frame in trunk)
    for slot in range(start, end):
        if slot in busy or slot in mandatory_idle:
            continue
        commit = slot - COMMIT_LEAD
        gap = calendar.gap(commit)
        stats["idle_checked"] += 1
        for port in queues:
            candidate = head(port, commit)
            if candidate is not None and candidate.arrival + slack <= commit and candidate.words + 1 <= gap:
                result.error(f"{board}: slot {slot} left idle while the head of port {port} ({candidate.words} "
                             f"words, arrival {candidate.arrival}) fit a gap of {gap}")
                break


# TRACE
def trace_fields(frame, uplink):
    # port, class, length, delay offset, gap and err that the frame record of a trunk frame must carry
    client = frame.client
    delay = frame.last - client.stamp
    if client.fronthaul:
        expected_class, expected_gap = 0, 0
    elif frame.kind == KIND_MIDHAUL:
        expected_class, expected_gap = 1 if client.midhaul else 3, min(uplink.cuts.get(frame.hash, -1), 63)
    else:
        expected_class, expected_gap = 2, uplink.gaps.get(frame.hash, -1)
    expected_offset = delay & 0x1FFF if client.fronthaul else min(delay, 0x7FFFF)
    return (client.port, expected_class, client.length, expected_offset, expected_gap, 0)


def record_fields(record):
    return (record["port"], record["class"], record["bytes"], record["offset"], record["gap"], record["err"])


def check_trace(records, board, uplink, result):
    # trace records, as 64-bit values, against the trunk
    trunk = sorted(uplink.trunk, key=lambda item: item.last)
    by_last = {frame.last: frame for frame in trunk}
    high = 0
    decoded = []
    drops = {}
    lost = 0
    for value in records:
        record = regmap.decode_record(value)
        if record["type"] == regmap.RECORD_TIME:
            high = record["time"] >> 20
        elif record["type"] == regmap.RECORD_FRAME:
            decoded.append(((high << 20) | record["egress"], record))
        elif record["type"] == regmap.RECORD_DROP:
            if record["queue"]:
                drops[record["port"]] = drops.get(record["port"], 0) + 1
        else:
            lost += record["count"]
    matched = 0
    midhaul = 0
    split = 0
    offset = None
    for egress, record in decoded:
        if offset is None:
            candidates = [frame.last - egress for frame in trunk[:64]
                          if frame.client.port == record["port"] and frame.length == record["bytes"]]
            if not candidates:
                result.error(f"{board}: first trace record matches no trunk frame")
                return {"records": len(decoded), "matched": 0, "drops": drops, "lost": lost}
            offset = candidates[0]
        frame = by_last.get(egress + offset)
        if frame is None:
            result.error(f"{board}: trace record with egress {egress} has no trunk frame")
            continue
        matched += 1
        found = record_fields(record)
        wanted = trace_fields(frame, uplink)
        if found != wanted:
            result.error(f"{board}: trace record {found} for the frame at cycle {frame.last}, the trunk shows {wanted}")
        elif wanted[1] == 1:
            midhaul += 1
        elif wanted[1] == 3:
            split += 1
    if matched + lost < len(trunk):
        result.error(f"{board}: {len(trunk)} frames on the trunk, {matched} trace records and {lost} lost")
    return {"records": len(decoded), "matched": matched, "midhaul": midhaul, "split": split, "drops": drops,
            "lost": lost}


def main():
    parser = argparse.ArgumentParser(description="Scheduler reference model over a testbench event log.")
    parser.add_argument("log")
    parser.add_argument("--board", default="a")
    parser.add_argument("--fronthaul", default="", help="comma-separated fronthaul ports")
    parser.add_argument("--slack", type=int, default=200)
    args = parser.parse_args()
    ports = {int(port) for port in args.fronthaul.split(",") if port}
    settings = PortSettings({port: "fronthaul" if port in ports else "backhaul" for port in range(8)},
                            {port: True for port in range(8)})
    result = check_board(parse_log(args.log), args.board, settings, {"enqueue_slack": args.slack})
    for text in result.errors[:50]:
        print(text)
    print(json.dumps(result.stats))
    return 1 if result.errors else 0


if __name__ == "__main__":
    sys.exit(main())
