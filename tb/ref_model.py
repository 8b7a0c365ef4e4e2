#!/usr/bin/env python3
import argparse
import bisect
import json
import sys
from dataclasses import dataclass, field

import regmap

HOLD = 52            # arrival to the first trunk word of an uncontended fronthaul frame
COMMIT_LEAD = 2      # backhaul commit to its first trunk word
KNOWN_LAG = 2        # a commit in cycle c knows the fronthaul frames that arrived by c - 2
LOOKAHEAD = 49       # the longest gap a commit can see, and the cap of the trace's gap field
ETHERTYPES_FRONTHAUL = (0xAEFE, 0xFC3D)

# The enqueue cycle is inside the core. The read mux can spend 8 x 48 cycles on fronthaul before it copies a
# backhaul frame of up to 48 words, so a backhaul frame counts as queued only 450 cycles after its arrival.
ENQUEUE_SLACK = 450


def bound(fronthaul_ports):
    return 475.6 + 47.56 * fronthaul_ports + 55.47


def words_of(length):
    return (length + 31) // 32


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


@dataclass
class Result:
    errors: list = field(default_factory=list)
    stats: dict = field(default_factory=dict)
    egress: dict = field(default_factory=dict)     # hash -> (stamp, arrival, first, last) of fronthaul frames
    gaps: dict = field(default_factory=dict)       # hash -> gap at commit of backhaul frames
    trunk: list = field(default_factory=list)      # trunk frames matched to client frames

    def error(self, text):
        self.errors.append(text)


# LOG
def parse_log(path):
    log = {"CIN": [], "TRK": [], "CRST": [], "CLK": [], "CFLUSH": [], "other": []}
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
            elif kind in ("CRST", "CLK", "CFLUSH"):
                log[kind].append(fields[1:])
            else:
                log["other"].append(fields)
    return log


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


def classify(frame, settings):
    port_class, enabled = settings.at(frame.port, frame.stamp_time)
    good = frame.fcs_ok and not frame.error and 64 <= frame.length <= 1522 and enabled
    frame.fronthaul = port_class == "fronthaul"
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
    stats = {"fronthaul": 0, "backhaul": 0, "bad": 0, "max_delay": 0, "bound": round(limit, 2),
             "fronthaul_ports": fronthaul_ports, "contended": 0, "same_arrival": 0, "adjacent_arrival": 0,
             "commits": 0, "multi_fit_commits": 0, "idle_checked": 0, "pick_checked": 0}

    for start, end in epochs(log, board):
        clients = [frame for frame in log["CIN"] if frame.board == board and start <= frame.stamp < end]
        trunk = [frame for frame in log["TRK"] if frame.board == board and start <= frame.first < end]
        for frame in clients:
            classify(frame, settings)
        by_hash = {}
        for frame in clients:
            if frame.hash in by_hash:
                result.error(f"{board}: two client frames with content {frame.hash}")
            by_hash[frame.hash] = frame

        # every trunk frame is a client frame, sent once and whole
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
        backhaul_trunk = sorted((frame for frame in trunk if frame.client is not None and not frame.client.fronthaul),
                                key=lambda item: item.first)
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
        replay_backhaul(board, clients, backhaul_trunk, calendar, trunk, slack, options, result, stats)

    result.stats = stats
    return result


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
        client = frame.client
        delay = frame.last - client.stamp
        expected_class = 0 if client.fronthaul else 2
        expected_gap = 0 if client.fronthaul else uplink.gaps.get(frame.hash, -1)
        expected_offset = delay & 0x1FFF if client.fronthaul else min(delay, 0x7FFFF)
        found = (record["port"], record["class"], record["bytes"], record["offset"], record["gap"], record["err"])
        wanted = (client.port, expected_class, client.length, expected_offset, expected_gap, 0)
        if found != wanted:
            result.error(f"{board}: trace record {found} for the frame at cycle {frame.last}, the trunk shows {wanted}")
    if matched + lost < len(trunk):
        result.error(f"{board}: {len(trunk)} frames on the trunk, {matched} trace records and {lost} lost")
    return {"records": len(decoded), "matched": matched, "drops": drops, "lost": lost}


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
