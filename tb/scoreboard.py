#!/usr/bin/env python3
import argparse
import dataclasses
import json
import os
import sys

import frames as frame_tools
import ref_model
import regmap
import stimulus

BOARDS = ("a", "b")


def other(board):
    return "b" if board == "a" else "a"


class Run:
    def __init__(self, run_dir):
        self.run_dir = run_dir
        with open(os.path.join(run_dir, "manifest.json")) as handle:
            self.manifest = json.load(handle)
        self.settings = self.manifest["settings"]
        self.checks = self.settings.get("checks", {})
        self.errors = []
        path = os.path.join(run_dir, "run.log")
        if os.path.exists(path):
            self.log = ref_model.parse_log(path)
        else:
            self.log = ref_model.empty_log()
            self.error("the simulation wrote no event log")
        self.stats = {}
        self.lines = {}
        for fields in self.log["other"]:
            self.lines.setdefault(fields[0], []).append(fields)

    def error(self, text):
        self.errors.append(text)

    def kind(self, name):
        return self.lines.get(name, [])


# WINDOWS IN WHICH FRAMES MAY BE LOST
def marks(run):
    return {fields[1]: float(fields[2]) for fields in run.kind("MARK")}


def domain_edges(run, board, domain, after):
    # (assert, release) times of one domain's resets that began after a time
    spans = []
    start = None
    for fields in run.kind("DRST"):
        if fields[1] != board or int(fields[2]) != domain or float(fields[4]) < after:
            continue
        if fields[3] == "0" and start is None:
            start = float(fields[4])
        elif fields[3] == "1" and start is not None:
            spans.append((start, float(fields[4])))
            start = None
    if start is not None:
        spans.append((start, 1.0e18))
    return spans


def soft_resets(run):
    # every reset event of the case with its marks: (board, domain, port, begin, end)
    found = []
    times = marks(run)
    for event in run.settings.get("events", []):
        if event["do"] != "soft_reset":
            continue
        board = event.get("board", "a")
        tag = f"{board}_{event['domain']}{event.get('port', '')}"
        begin, end = times.get(f"reset_{tag}_begin"), times.get(f"reset_{tag}_end")
        if begin is None or end is None:
            run.error(f"reset {tag} did not run to its end")
            continue
        found.append((board, event["domain"], event.get("port"), begin, end))
    return found


def event_has_first_cycle(run, board, domain, port):
    # First-cycle events release their domain several times, and each release may cut a frame.
    return any(event["do"] == "soft_reset" and event.get("board", "a") == board and event["domain"] == domain and
               event.get("port") == port and "first_cycle" in event for event in run.settings.get("events", []))


def poll_time(run, name, after):
    times = [float(fields[6]) for fields in run.kind("POLL") if fields[2] == name and fields[4] == "00" and
             float(fields[6]) >= after]
    return min(times) if times else None


class Windows:
    def __init__(self, run):
        self.ingress = []       # (board, port, start, end): frames sent by that PHY in the window
        self.link = []          # (source board, start, end): frames leaving that board's trunk in the window
        self.overlap = []       # (board, port, start, end): frames on that PHY's wire at any time in the window
        self.cut = []           # (board, start, end): a frame on that board's transmit pins may be cut once per port
        self.link_errors = {board: 0 for board in BOARDS}   # frames the trunk receiver may drop as bad
        self.core_resets = {board: [] for board in BOARDS}  # probe cycles at which the core entered reset
        for board, domain, port, begin, end in soft_resets(run):
            far = other(board)
            if domain == "core":
                # the client transmitters are core logic, so a frame on the pins is cut like one of rgmii_tx
                for assert_time, release in domain_edges(run, board, 0, begin):
                    if assert_time > end:
                        break
                    self.cut.append((board, assert_time - 15000.0, assert_time))
                    if not event_has_first_cycle(run, board, domain, port):
                        break
                for port_number in range(8):
                    self.ingress.append((board, port_number, begin - 40000.0, end + 2000.0))
                    # A long frame that starts before the enable write lands is dropped whole.
                    self.overlap.append((board, port_number, begin - 40000.0, end + 2000.0))
                self.link.append((far, begin - 40000.0, end + 2000.0))
                # The transmit bridge stomps an open data frame and an open kind 3 frame, one each. A board
                # without midhaul ports has kind 3 frames open only when it splits backhaul.
                self.link_errors[far] += 2 if midhaul_ports(run, board) or sends_kind3(run, board) else 1
            elif domain == "rgmii_rx":
                # Reception restarts at the first frame start after the FIFO handshake, so a frame that began on
                # the wire before then is in flight.
                for assert_time, release in domain_edges(run, board, 2 + port, begin):
                    if assert_time > end:
                        break
                    self.overlap.append((board, port, assert_time - 1000.0, release + 1000.0))
                    if not event_has_first_cycle(run, board, domain, port):
                        break
            elif domain == "rgmii_tx":
                for assert_time, release in domain_edges(run, board, 1, begin):
                    if assert_time > end:
                        break
                    self.cut.append((board, assert_time - 15000.0, assert_time))
                    if not event_has_first_cycle(run, board, domain, port):
                        break
            elif domain in ("trunk_tx", "trunk_rx"):
                source, receiver = (board, far) if domain == "trunk_tx" else (far, board)
                relinked = poll_time(run, f"relink_{receiver}", begin)
                if event_has_first_cycle(run, board, domain, port):
                    relinked = max([float(fields[6]) for fields in run.kind("POLL") if
                                    fields[2] == f"relink_{receiver}" and begin <= float(fields[6]) <= end] or [end])
                    self.link_errors[receiver] += 8
                self.link.append((source, begin - 3000.0, (relinked or end) + 3000.0))
                self.link_errors[receiver] += 1
        for fields in run.kind("SLIP"):
            direction, time = int(fields[1]), float(fields[4])
            source, receiver = ("a", "b") if direction == 0 else ("b", "a")
            relinked = poll_time(run, f"sliplink_{receiver}_{fields[2]}", time)
            self.link.append((source, time - 3000.0, (relinked or time) + 3000.0))
            self.link_errors[receiver] += 2
        for fields in run.kind("MARKERARM"):
            direction, time = int(fields[1]), float(fields[4])
            source, receiver = ("a", "b") if direction == 0 else ("b", "a")
            relinked = poll_time(run, f"mfaultlink_{receiver}_{fields[2]}", time)
            self.link.append((source, time - 3000.0, (relinked or time) + 3000.0))
            self.link_errors[receiver] += 2
        # A case that moves a PHY's receive clock delay or the port's data delay names the marks around it, and
        # that port's frames on the wire in between may arrive corrupted.
        self.sampling = []
        times = marks(run)
        for board, port, begin, end in run.checks.get("sampling_windows", []):
            if begin not in times or end not in times:
                run.error(f"sampling window {board}{port}: mark {begin} or {end} was never reached")
                continue
            self.sampling.append((board, port))
            self.overlap.append((board, port, times[begin], times[end]))
        go = [float(fields[1]) for fields in run.kind("GO")]
        for fields in run.log["CRST"]:
            if go and fields[2] == "0" and float(fields[3]) >= go[0]:
                self.core_resets[fields[0]].append(int(fields[1]))
        if run.kind("PULL"):
            for board in BOARDS:
                self.link_errors[board] = 1 << 30
        stops = {}
        for fields in run.kind("PHYCLK"):
            board, port, running, time = fields[1], int(fields[2]), fields[3] == "1", float(fields[4])
            if not running:
                stops[(board, port)] = time
            elif (board, port) in stops:
                stopped = stops.pop((board, port))
                self.ingress.append((board, port, stopped - 1000.0, time + 60000.0))
                # A frame that began on the wire before the receive domain left reset is in flight, however late
                # it ends.
                for assert_time, release in domain_edges(run, board, 2 + port, stopped):
                    self.overlap.append((board, port, stopped - 1000.0, release + 1000.0))
                    break
        pulls = {}
        for fields in run.kind("PULL"):
            pulls[int(fields[1])] = float(fields[2])
        for fields in run.kind("REPLACE"):
            direction, time = int(fields[1]), float(fields[2])
            start = pulls.pop(direction, time)
            relinked = [float(item[6]) for item in run.kind("POLL") if item[2].startswith("relink") and
                        float(item[6]) >= time]
            end = (min(relinked) if relinked else time) + 3000.0
            if direction in (0, 2):
                self.link.append(("a", start - 3000.0, end))
            if direction in (1, 2):
                self.link.append(("b", start - 3000.0, end))

    def frame_may_be_lost(self, frame):
        board, port = frame["board"], frame["port"]
        sent = frame.get("sent_end")
        if sent is not None:
            for item in self.ingress:
                if item[0] == board and item[1] == port and item[2] <= sent <= item[3]:
                    return True
            for item in self.overlap:
                if item[0] == board and item[1] == port and sent >= item[2] and frame["sent_start"] <= item[3]:
                    return True
        left = frame.get("trunk_time")
        if left is not None:
            for item in self.link:
                if item[0] == board and item[1] <= left <= item[2]:
                    return True
        return False

    def fronthaul_loss_allowed(self, board):
        # A core reset loses the fronthaul frames still in the hold line or waiting for it.
        limit = ref_model.HOLD + 8 * 48 + 64
        resets = self.core_resets[board]
        return lambda frame: any(0 <= cycle - frame.arrival <= limit for cycle in resets)


# CONFIGURATION
def midhaul_ports(run, board):
    return [port for port in range(8) if run.settings["classes"][board].get(str(port), "backhaul") == "midhaul"]


def port_settings(run, board):
    classes = {port: run.settings["classes"][board].get(str(port), "backhaul") for port in range(8)}
    enabled = {port: port not in run.settings["disabled"][board] for port in range(8)}
    settings = ref_model.PortSettings(classes, enabled)
    go = [float(fields[1]) for fields in run.kind("GO")]
    start = go[0] if go else 0.0
    names = {code: name for name, code in regmap.CLASS_CODE.items()}
    changes = []
    for fields in run.kind("REGW"):
        if fields[1] != board or fields[4] != "00" or float(fields[5]) < start:
            continue
        address, data, time = int(fields[2], 16), int(fields[3], 16), float(fields[5])
        for port in range(8):
            if address == regmap.client(port, regmap.CLIENT_CLASS):
                changes.append((time, "class", port, names.get(data & 3, "backhaul")))
            if address == regmap.client(port, regmap.CLIENT_CONTROL):
                changes.append((time, "enable", port, bool(data & 1)))

    # a core reset returns every port to disabled backhaul
    for fields in run.kind("DRST"):
        if fields[1] == board and fields[2] == "0" and fields[3] == "0" and float(fields[4]) >= start:
            for port in range(8):
                changes.append((float(fields[4]), "class", port, "backhaul"))
                changes.append((float(fields[4]), "enable", port, False))
    for time, kind, port, value in sorted(changes, key=lambda item: item[0]):
        settings.change(settings.classes if kind == "class" else settings.enabled, port, time, value)
    return settings


def counters(run):
    values = {}
    for fields in run.kind("REGR"):
        board, name, status, data = fields[1], fields[2], fields[4], int(fields[5], 16)
        if status != "00":
            run.error(f"register read {board} {name}: status {status}")
        values[(board, name)] = data
    return values


# END TO END
def check_delivery(run, windows, uplink, ecc):
    frames = run.manifest["frames"]
    by_hash = {}
    for frame in frames:
        by_hash[f"{frame['hash']:016x}"] = frame
    sent = {(fields[1], int(fields[2]), int(fields[3])): (float(fields[4]), float(fields[5]))
            for fields in run.kind("PTX")}
    cut = {(fields[1], int(fields[2]), int(fields[3])) for fields in run.kind("PCUT")}
    for frame in frames:
        key = (frame["board"], frame["port"], frame["seq"])
        frame["state"] = "cut" if key in cut else "sent" if key in sent else "unsent"
        if key in sent:
            frame["sent_start"], frame["sent_end"] = sent[key]
        if frame["state"] == "unsent":
            run.error(f"frame {frame['seq']} of {frame['board']}{frame['port']} was never sent: the run ended early")
    trunk_time = {}
    for board, result in uplink.items():
        for trunk in result.trunk:
            trunk_time[trunk.hash] = trunk.first_time
    for frame in frames:
        frame["trunk_time"] = trunk_time.get(f"{frame['hash']:016x}")

    delivered = {}
    cut_by_reset = set()
    cut_open = []       # (board, port, reset time): a cut frame whose sender has not been found yet
    for fields in run.kind("PRX"):
        board, port, start, length = fields[1], int(fields[2]), float(fields[3]), int(fields[5])
        digest, good, error = fields[6], fields[7] == "1", fields[8] == "1"
        frame = by_hash.get(digest)
        if (board, port, fields[3]) in ecc.bad_receptions:
            continue
        window = [index for index, item in enumerate(windows.cut) if item[0] == board and item[1] <= start <= item[2]]
        if (not good or error) and window and (window[0], port) not in cut_by_reset:
            cut_by_reset.add((window[0], port))
            cut_open.append((board, port, windows.cut[window[0]][2]))
            continue
        if frame is None or not good or error:
            run.error(f"{board}{port}: received {'a bad' if not good or error else 'an unknown'} frame of "
                      f"{length} bytes at {start:.1f} ns")
            continue
        if frame["fate"] not in ("deliver",):
            run.error(f"{board}{port}: received frame {frame['seq']} of {frame['board']}{frame['port']}, which is "
                      f"{frame['fate']} and must be dropped")
            continue
        if (board, port) != (other(frame["board"]), frame["dest_port"]):
            run.error(f"{board}{port}: received frame {frame['seq']} of {frame['board']}{frame['port']}, meant for "
                      f"{other(frame['board'])}{frame['dest_port']}")
            continue
        if digest in delivered:
            run.error(f"{board}{port}: frame {frame['seq']} of {frame['board']}{frame['port']} received twice")
            continue
        delivered[digest] = start

    # order per source and destination
    flows = {}
    for frame in frames:
        digest = f"{frame['hash']:016x}"
        if digest in delivered:
            flows.setdefault((frame["board"], frame["port"], frame["dest_port"]), []).append(
                (frame["sent_start"], delivered[digest], frame["seq"]))
    for flow, items in flows.items():
        arrivals = [item[1] for item in sorted(items)]
        if arrivals != sorted(arrivals):
            run.error(f"frames of {flow[0]}{flow[1]} to port {flow[2]} arrived out of order")

    missing = {}
    lost_in_windows = 0
    window_lost = {}
    run.cut_frames = set()
    unexplained = []
    for frame in frames:
        digest = f"{frame['hash']:016x}"
        if frame["fate"] != "deliver" or frame["state"] != "sent" or digest in delivered or digest in ecc.lost:
            continue
        if windows.frame_may_be_lost(frame):
            lost_in_windows += 1
            key = (frame["board"], frame["port"])
            window_lost[key] = window_lost.get(key, 0) + 1
            continue
        unexplained.append(frame)
    # A frame cut on the pins is the last one of its destination that left the far trunk before the reset. Frames
    # that another window explains do not take the cut, so it goes to the latest frame that none explains.
    for frame in sorted(unexplained, key=lambda item: -(item["trunk_time"] or 0.0)):
        cut = [item for item in cut_open if item[0] == other(frame["board"]) and item[1] == frame["dest_port"] and
               frame["trunk_time"] is not None and frame["trunk_time"] <= item[2]]
        if cut:
            cut_open.remove(cut[0])
            run.cut_frames.add(f"{frame['hash']:016x}")
            lost_in_windows += 1
            key = (frame["board"], frame["port"])
            window_lost[key] = window_lost.get(key, 0) + 1
    for frame in unexplained:
        if f"{frame['hash']:016x}" in run.cut_frames:
            continue
        if frame["class"] == "fronthaul":
            run.error(f"fronthaul frame {frame['seq']} of {frame['board']}{frame['port']} was not delivered")
        elif frame["class"] == "midhaul" and not midhaul_loss_allowed(run, frame["board"], frame["port"]):
            run.error(f"midhaul frame {frame['seq']} of {frame['board']}{frame['port']} was not delivered")
        missing.setdefault(frame["board"], {}).setdefault(frame["port"], 0)
        missing[frame["board"]][frame["port"]] += 1
    run.stats["delivered"] = len(delivered)
    run.stats["lost_in_windows"] = lost_in_windows
    run.stats["cut_by_reset"] = len(cut_by_reset)
    run.stats["missing"] = missing
    run.window_lost = window_lost
    for board, port in windows.sampling:
        run.stats.setdefault(board, {})[f"sampling_lost{port}"] = window_lost.get((board, port), 0)
    return missing, lost_in_windows


def midhaul_loss_allowed(run, board, port):
    return f"{board}{port}" in run.checks.get("midhaul_drop_allowed", [])


# Drop reasons that a case may allow per port in "drops_allowed", as "a4.unplaceable": 10 (at most) or [low, high]
SOURCE_REASONS = ("buffer_full", "disabled", "desc_uncorrectable") + regmap.QM_DROP_REASONS
DROP_REASONS = SOURCE_REASONS + ("no_room",)


def drop_counter(board, port, reason):
    if reason in regmap.QM_DROP_REASONS:
        return (board, f"qm{port}.{reason}")
    if reason == "no_room":
        return (board, f"downlink{port}.no_room")
    return (board, f"client{port}.{reason}")


def drop_allowances(run):
    """(board, port, reason) -> (low, high) from the case, with every key checked."""
    allowances = {}
    for key, value in run.checks.get("drops_allowed", {}).items():
        name, _, reason = key.partition(".")
        if len(name) != 2 or name[0] not in BOARDS or not name[1].isdigit() or int(name[1]) > 7 or \
                reason not in DROP_REASONS:
            run.error(f"drops_allowed: {key} names no port and drop reason")
            continue
        low, high = (0, value) if isinstance(value, int) else value
        allowances[(name[0], int(name[1]), reason)] = (low, high)
    return allowances


def check_drop_allowances(run, values, allowances):
    for (board, port, reason), (low, high) in allowances.items():
        found = values.get(drop_counter(board, port, reason))
        if found is None:
            run.error(f"{board}{port}: the {reason} drop counter was not read")
        elif not low <= found <= high:
            run.error(f"{board}{port}: {found} {reason} drops, {low} to {high} allowed")


def allowed_drops(values, allowances, board, port, reasons):
    return sum(min(values.get(drop_counter(board, port, reason), 0), allowances[(board, port, reason)][1])
               for reason in reasons if (board, port, reason) in allowances)


def check_counters(run, values, missing, lost_in_windows, windows, ecc):
    frames = run.manifest["frames"]
    tolerance = lost_in_windows + sum(1 for frame in frames if frame["state"] == "cut")
    named = set(run.checks.get("values", {}))
    allowances = drop_allowances(run)
    check_drop_allowances(run, values, allowances)
    drops = {}
    excused = {}        # drops of a port that its allowances cover, source and far downlink
    for board in BOARDS:
        far = other(board)
        for port in range(8):
            port_frames = [frame for frame in frames if frame["board"] == board and frame["port"] == port and
                           frame["state"] != "unsent"]
            expected = {
                "fcs_error": sum(1 for frame in port_frames if frame["fate"] == "bad_fcs"),
                "runt": sum(1 for frame in port_frames if frame["fate"] == "runt"),
                "oversize": sum(1 for frame in port_frames if frame["fate"] == "oversize"),
                "client_error": sum(1 for frame in port_frames if frame["fate"] == "rx_error"),
                "class_refused": sum(1 for frame in port_frames if frame["fate"] == "wrong_type"),
                "framing_error": 0,
            }
            for name, count in expected.items():
                found = values.get((board, f"client{port}.{name}"))
                if found is None:
                    run.error(f"{board}{port}: counter {name} was not read")
                elif not count <= found <= count + tolerance:
                    run.error(f"{board}{port}: counter {name} is {found}, {count} frames were sent for it")
            # A frame that starts while its port is disabled is dropped and counted, like a full buffer.
            source_drops = values.get((board, f"client{port}.buffer_full"), 0) + \
                values.get((board, f"client{port}.disabled"), 0) + \
                sum(values.get((board, f"qm{port}.{name}"), 0) for name in regmap.QM_DROP_REASONS)
            # A backhaul descriptor with an uncorrectable error loses its frame; a fronthaul one does not.
            if run.settings["classes"][board].get(str(port), "backhaul") != "fronthaul":
                source_drops += values.get((board, f"client{port}.desc_uncorrectable"), 0)
            drops[f"{board}{port}"] = source_drops
            destinations = {frame["dest_port"] for frame in port_frames}
            excused[f"{board}{port}"] = allowed_drops(values, allowances, board, port, SOURCE_REASONS) + \
                sum(allowed_drops(values, allowances, far, destination, ("no_room",)) for destination in destinations)
            allowed = run.window_lost.get((board, port), 0)
            if run.settings["classes"][board].get(str(port), "backhaul") == "fronthaul" and source_drops > allowed:
                run.error(f"{board}{port}: fronthaul port dropped {source_drops} frames, {allowed} in reset windows")
            if port in midhaul_ports(run, board) and source_drops > allowed and \
                    not midhaul_loss_allowed(run, board, port):
                run.error(f"{board}{port}: midhaul port dropped {source_drops} frames, {allowed} in reset windows")
            if source_drops > missing.get(board, {}).get(port, 0) + tolerance:
                run.error(f"{board}{port}: {source_drops} drops counted but only "
                          f"{missing.get(board, {}).get(port, 0)} frames missing")
        downlink = sum(values.get((far, f"downlink{port}.no_room"), 0) for port in range(8))
        for port in range(8):
            no_room = values.get((far, f"downlink{port}.no_room"), 0)
            run.stats.setdefault("no_room", {})[f"{far}{port}"] = no_room
            if run.settings["classes"][far].get(str(port), "backhaul") == "fronthaul" and no_room:
                run.error(f"{far}{port}: fronthaul destination dropped frames for a full downlink queue")
            elif no_room and (far, port, "no_room") not in allowances and \
                    f"{far}.downlink{port}.no_room" not in named:
                run.error(f"{far}{port}: DROP_NO_ROOM is {no_room}, the case allows no drop for room")
        misses = sum(1 for frame in frames if frame["board"] == board and frame["fate"] == "unknown_destination"
                     and frame["state"] == "sent") + ecc.table_misses[board]
        found_misses = values.get((far, "trunk_rx.miss"), 0)
        total_missing = sum(missing.get(board, {}).values())
        source_total = sum(drops[f"{board}{port}"] for port in range(8))
        if found_misses > misses + tolerance or found_misses + source_total < misses - tolerance:
            run.error(f"{far}: {found_misses} destination misses counted for {misses} frames sent")
        # Every frame missing outside the loss windows must be counted, and a window's losses may be counted too.
        if not total_missing <= source_total + downlink <= total_missing + tolerance:
            run.error(f"{board} to {far}: {total_missing} frames missing against {source_total} source drops and "
                      f"{downlink} downlink drops")
        link_drops = {name: values.get((far, f"trunk_rx.{name}"), 0)
                      for name in ("fcs_error", "error", "runt", "oversize", "abort")}
        link_drops["error"] -= min(link_drops["error"], ecc.stomps[board])
        if sum(link_drops.values()) > windows.link_errors[far]:
            run.error(f"{far}: trunk receive counted {link_drops}, at most {windows.link_errors[far]} allowed by the "
                      f"link events")
        for port in range(8):
            for name in ("preamble_error", "rx_overflow", "tx_underrun"):
                found = values.get((board, f"rgmii{port}.{name}"), 0)
                if found and not (name == "preamble_error" and (board, port) in windows.sampling):
                    run.error(f"{board}{port}: RGMII bridge counted {found} for {name}")
        # Only a reset of the trunk transmit domain may lose words on their way to the link.
        trunk_tx_reset = any(event["do"] == "soft_reset" and event["domain"] == "trunk_tx" and
                             event.get("board", "a") == board for event in run.settings.get("events", []))
        words_lost = values.get((board, "lvds_tx.words_lost"))
        run.stats[f"{board}.lvds_tx.words_lost"] = words_lost
        if words_lost is None:
            run.error(f"{board}: WORDS_LOST of the trunk transmit bridge was not read")
        elif words_lost and not trunk_tx_reset:
            run.error(f"{board}: the trunk transmit bridge counted {words_lost} words lost without a trunk_tx reset")
    run.stats["drops"] = drops
    run.stats["drops_excused"] = {key: count for key, count in excused.items() if count}
    for spec in run.checks.get("no_drop", []):
        for key, count in drops.items():
            if key.startswith(spec) and count > excused.get(key, 0):
                run.error(f"{key}: {count} drops where {excused.get(key) or 'none'} are allowed")
        for board, ports in missing.items():
            for port, count in ports.items():
                if f"{board}{port}".startswith(spec) and count > excused.get(f"{board}{port}", 0):
                    run.error(f"{board}{port}: {count} frames missing where "
                              f"{excused.get(f'{board}{port}') or 'none'} are allowed")


def check_core_resets(run, values):
    # After a core reset the ports are disabled and the destination table empty until written again, so every
    # frame lost after release must be counted: as DISABLED at its client port or as a miss at the trunk receiver.
    delivered = {fields[6] for fields in run.kind("PRX") if fields[7] == "1" and fields[8] == "0"}
    # A frame cut on the pins by a reset of another domain is not lost to the core reset.
    lost = [frame for frame in run.manifest["frames"] if frame["fate"] == "deliver" and
            frame.get("state") == "sent" and f"{frame['hash']:016x}" not in delivered and
            f"{frame['hash']:016x}" not in getattr(run, "cut_frames", set())]
    resets = [item for item in soft_resets(run) if item[1] == "core"]
    for board, domain, port, begin, end in resets:
        if sum(1 for item in resets if item[0] == board) != 1:
            run.error(f"{board}: the core reset counts are checked only for one core reset per board")
            continue
        edges = domain_edges(run, board, 0, begin)
        if not edges:
            run.error(f"{board}: no core reset seen after the SOFT_RESET write")
            continue
        # A first-cycle event resets the core again before the board is configured. That reset clears the counters,
        # so they are checked from the last release, and frames lost between the first and the last are not counted.
        later = [span for span in edges[1:] if span[0] <= end]
        first_release = edges[0][1]
        release = later[-1][1] if later else first_release
        counted = sum(values.get((board, f"client{number}.disabled"), 0) for number in range(8))
        uplink = sum(1 for frame in lost if frame["board"] == board and frame["sent_start"] > release and
                     frame["trunk_time"] is None)
        if counted != uplink:
            run.error(f"{board}: {uplink} frames lost at the client ports after the core reset, {counted} counted "
                      f"as DISABLED")
        far = other(board)
        unknown = sum(1 for frame in run.manifest["frames"] if frame["board"] == far and
                      frame["fate"] == "unknown_destination")
        misses = values.get((board, "trunk_rx.miss"), 0) - unknown
        downlink = [frame["trunk_time"] for frame in lost if frame["board"] == far and frame["trunk_time"] is not None]
        sure = sum(1 for time in downlink if time > release + 2000.0)
        unsure = sum(1 for time in downlink if first_release - 2000.0 <= time <= release + 2000.0)
        if not sure <= misses <= sure + unsure:
            run.error(f"{board}: {misses} destination misses after the core reset, {sure} to {sure + unsure} frames "
                      f"from {far} lost")
        run.stats[f"core_reset_{board}"] = {"disabled": counted, "misses": misses, "lost_after": uplink + sure}


# MIDHAUL
LINK_EVENTS = ("pull", "slip", "marker_fault")


def link_events(run):
    return sum(1 for event in run.settings.get("events", []) if event["do"] in LINK_EVENTS or
               event.get("domain") in ("trunk_tx", "trunk_rx"))


def sends_kind3(run, board):
    return any(frame.board == board and frame.kind == ref_model.KIND_MIDHAUL for frame in run.log["TRK"]) or \
        any(item[0] == board for item in run.log["TMHCUT"])


def core_releases(run, board):
    go = [float(fields[1]) for fields in run.kind("GO")]
    return [float(fields[4]) for fields in run.kind("DRST") if fields[1] == board and fields[2] == "0" and
            fields[3] == "1" and go and float(fields[4]) >= go[0]]


def open_at_resets(run, board, after):
    # core resets that met a data frame and a midhaul frame open on the board's trunk, from the probe
    data = midhaul = 0
    for fields in run.log["CRST"]:
        if fields[0] == board and fields[2] == "0" and len(fields) >= 6 and float(fields[3]) >= after:
            data += fields[4] == "1"
            midhaul += fields[5] == "1"
    return data, midhaul


def expect_counter(run, values, board, name, low, high=None):
    # a counter against its range, unless the case gives the range itself in "values"
    high = low if high is None else high
    if f"{board}.{name}" in run.checks.get("values", {}):
        return
    found = values.get((board, name))
    if found is None:
        run.error(f"{board}: {name} was not read")
    elif not low <= found <= high:
        wanted = f"{low}" if low == high else f"{low} to {high}"
        run.error(f"{board}: {name} is {found}, {wanted} expected")


def check_midhaul_counters(run, values, uplink, ecc):
    """The midhaul counters of both boards against the model, and the pages and cells that must all be back once
    the traffic has drained."""
    named = set(run.checks.get("values", {}))
    pins = run.stats.get("level") == "pins"

    def expect(board, name, low, high=None):
        expect_counter(run, values, board, name, low, high)

    faults = link_events(run)
    for board in BOARDS:
        result = uplink[board]
        if not pins:
            # split frames never count here, only frames of a midhaul port
            counts = result.counts
            expect(board, "uplink.mh_frames", counts.get("mh_frames", 0))
            expect(board, "uplink.mh_cuts", counts.get("mh_cuts", 0))
            expect(board, "uplink.forced_idle", counts.get("forced_idle", 0))
            expect(board, "uplink.yields", counts.get("yields", 0))
            for port in range(8):
                expect(board, f"uplink.mh_late{port}", counts.get("mh_late", [0] * 8)[port])
        if not faults:
            expect(board, "lvds_rx.check_failures", 0)
            expect(board, "lvds_rx.retrains", 0, 1)

        # every page, cell and queue back once drained
        pool = values.get((board, "trunk_rx.pool_status"))
        if pool is not None and f"{board}.trunk_rx.pool_status" not in named and \
                (pool & 0xFF != regmap.DOWNLINK_PAGES or pool >> 16 & 0xFF):
            run.error(f"{board}: POOL_STATUS {pool:08x} after the drain, {pool & 0xFF} pages free and "
                      f"{pool >> 16 & 0xFF} charged to the shared pool")
        status = values.get((board, "qm.midhaul_status"))
        if status is not None and f"{board}.qm.midhaul_status" not in named and \
                (status & 0xFF != 0xFF or status >> 16 & 0xFFF):
            run.error(f"{board}: MIDHAUL_STATUS {status:08x} after the drain, every queue idle and no word "
                      f"allocated to midhaul expected")
        expect(board, "qm.free_words", 2048)


def check_kind3_counters(run, values, uplink, ecc):
    """Kind 3 frames, midhaul and split backhaul alike, at the far receiver: RX_KIND3_FRAMES against the frames
    sent, less those a link event may have taken, DROP_KIND3_ABORT and DROP_KIND3_ORPHAN only where a link event or
    a core reset explains them, and a frame stomped by a core reset dropped for err."""
    named = set(run.checks.get("values", {}))
    pins = run.stats.get("level") == "pins"
    go = [float(fields[1]) for fields in run.kind("GO")]
    start = go[0] if go else 0.0
    faults = link_events(run)
    for board in BOARDS:
        far = other(board)
        result = uplink[board]
        data_open, kind3_open = open_at_resets(run, board, start)
        run.stats.setdefault(board, {}).update({"reset_data_open": data_open, "reset_midhaul_open": kind3_open})
        if not pins:
            # start words at the far receiver since its own last core reset, a frame cut by a reset of this
            # board included, less the frames that a link event may have taken
            releases = core_releases(run, far)
            release = max(releases) if releases else start
            sent = [frame for frame in result.trunk if frame.kind == ref_model.KIND_MIDHAUL]
            sure = sum(1 for frame in sent if frame.first_time > release + 2000.0)
            unsure = sum(1 for frame in sent if release - 2000.0 <= frame.first_time <= release + 2000.0)
            _, cut_kind3 = open_at_resets(run, board, release)
            lost = sum(1 for frame in sent if any(item[0] == board and item[1] <= frame.first_time <= item[2]
                                                  for item in run.windows.link))
            expect_counter(run, values, far, "trunk_rx.kind3_frames", max(0, sure - lost), sure + unsure + cut_kind3)
            run.stats.setdefault(board, {})["mh_sent"] = sum(1 for frame in sent if not frame.split)
            run.stats[board]["split_sent"] = sum(1 for frame in sent if frame.split)

            # A kind 3 frame cut by a core reset of this board is dropped as an error at the far end once its
            # start word has left the transmit bridge. A frame whose words were all still in the bridge's FIFO is
            # flushed there with no stomp, and then its start word is missing from RX_KIND3_FRAMES as well.
            found = values.get((far, "trunk_rx.error"))
            started = values.get((far, "trunk_rx.kind3_frames"))
            arrived = cut_kind3 if started is None else min(cut_kind3, max(0, started - sure - unsure))
            run.stats[board]["cut_kind3"] = cut_kind3
            run.stats[board]["cut_kind3_started"] = arrived
            if found is not None and found < arrived + ecc.stomps[board] and f"{far}.trunk_rx.error" not in named:
                run.error(f"{far}: {found} frames dropped for err, {arrived} of the {cut_kind3} kind 3 frames cut by "
                          f"a core reset of {board} started at {far}, and {ecc.stomps[board]} stomped frames")

        allowance = faults + len(core_releases(run, far))
        expect_counter(run, values, far, "trunk_rx.kind3_abort", 0, allowance)
        expect_counter(run, values, far, "trunk_rx.kind3_orphan", 0, allowance)


def check_split_counters(run, values, uplink, ecc):
    """BH_FRAMES counts every backhaul frame sent, whole or split, and SPLITS_p the split frames of port p, both
    against the model since the last core reset. An ECC stomp may be the one frame the count misses."""
    if run.stats.get("level") == "pins":
        return
    for board in BOARDS:
        counts = uplink[board].counts
        if not counts:
            continue
        backhaul = counts.get("bh_frames", 0)
        expect_counter(run, values, board, "uplink.backhaul_frames", max(0, backhaul - ecc.stomps[board]), backhaul)
        for port in range(8):
            expect_counter(run, values, board, f"uplink.splits{port}", counts.get("splits", [0] * 8)[port])


def check_cut_deliveries(run, uplink):
    """A fronthaul frame that cuts a midhaul frame to the same destination port is delivered first."""
    frames = {f"{frame['hash']:016x}": frame for frame in run.manifest["frames"]}
    received = {}
    for fields in run.kind("PRX"):
        if fields[7] == "1" and fields[8] == "0":
            received.setdefault(fields[6], float(fields[3]))
    for board in BOARDS:
        same_port = 0
        trunk = uplink[board].trunk
        fronthaul = [frame for frame in trunk if frame.client is not None and frame.client.fronthaul]
        for frame in trunk:
            if frame.kind != ref_model.KIND_MIDHAUL or frame.hash not in frames:
                continue
            destination = frames[frame.hash]["dest_port"]
            for cutting in fronthaul:
                if not frame.first < cutting.first < frame.last or cutting.hash not in frames or \
                        frames[cutting.hash]["dest_port"] != destination:
                    continue
                same_port += 1
                if frame.hash in received and cutting.hash in received and \
                        received[cutting.hash] > received[frame.hash]:
                    run.error(f"{other(board)}{destination}: the fronthaul frame that cut a midhaul frame to the "
                              f"same port arrived after it")
        run.stats.setdefault(board, {})["mh_cut_same_port"] = same_port


# CABLE PULL AT THE RECEIVER
def pull_state(run, board, after):
    """The frames open at the board's trunk receive input at its first flush after a time, from the probe."""
    for fields in run.kind("RXFLUSH"):
        try:
            if fields[1] != board or float(fields[10]) < after:
                continue
            return {"cycle": int(fields[2]), "data_open": fields[3] == "1", "kind3_open": fields[4] == "1",
                    "data_first": int(fields[5]), "kind3_first": int(fields[6]), "data_first_time": float(fields[7]),
                    "kind3_first_time": float(fields[8]), "last_word_time": float(fields[9]), "time": float(fields[10])}
        except (IndexError, ValueError):
            run.error(f"unparsed probe line: {' '.join(fields)}")
            return None
    return None


def sent_frame(uplink, board, kind, arrived, latency=None):
    # the frame of that kind whose first word left the board last before it reached the far receiver
    frames = [frame for frame in uplink[board].trunk if frame.kind == kind and frame.first_time <= arrived and
              (latency is None or abs(arrived - frame.first_time - latency) <= CORE_NS)]
    return max(frames, key=lambda frame: frame.first_time) if frames else None


def check_pull_state(run, uplink, values):
    """The state that a case names for its cable pull at a receiver, suspended meaning a kind 3 frame started and a
    kind 1 frame open inside it at the first flush after the pull, and then the counts that the interface gives for
    what was open: DROP_ABORT for the kind 1 frame, DROP_KIND3_ABORT for the kind 3 frame, DROP_KIND3_ORPHAN once
    if the first kind 3 word after the flush is not a start word, and no DROP_ERROR."""
    wanted = run.checks.get("pull_state")
    if not wanted:
        return
    pulls = run.kind("PULL")
    if len(pulls) != 1:
        run.error(f"pull state: {len(pulls)} cable pulls in the log, one expected")
        return
    pulled = float(pulls[0][2])
    for board in BOARDS:
        state = pull_state(run, board, pulled)
        if state is None:
            run.error(f"{board}: no trunk receive flush after the cable pull at {pulled:.0f} ns")
            continue
        sender = other(board)
        found = "closed"
        if state["kind3_open"] and state["data_open"]:
            found = "suspended" if state["data_first"] > state["kind3_first"] else "open after a kind 1 start"
        elif state["kind3_open"]:
            found = "open"
        elif state["data_open"]:
            found = "kind 1 only"
        summary = {"flush_cycle": state["cycle"], "flush_ns": state["time"], "state": found,
                   "flush_after_pull_ns": round(state["time"] - pulled, 3)}
        if state["kind3_open"]:
            kind3 = sent_frame(uplink, sender, ref_model.KIND_MIDHAUL, state["kind3_first_time"])
            if kind3 is None:
                run.error(f"{board}: the kind 3 frame open at the flush matches no kind 3 frame sent by {sender}")
            else:
                latency = state["kind3_first_time"] - kind3.first_time
                summary["kind3"] = {"sender_port": kind3.client.port if kind3.client else None, "split": kind3.split,
                                    "sent_cycle": kind3.first, "received_cycle": state["kind3_first"],
                                    "latency_ns": round(latency, 3)}
                if state["data_open"]:
                    data = sent_frame(uplink, sender, ref_model.KIND_DATA, state["data_first_time"], latency)
                    if data is None or not kind3.first < data.first < kind3.last:
                        run.error(f"{board}: the kind 1 frame open at the flush, received in cycle "
                                  f"{state['data_first']}, is no kind 1 frame that {sender} sent inside the kind 3 "
                                  f"frame of cycles {kind3.first} to {kind3.last}")
                    else:
                        summary["data"] = {"sender_port": data.client.port if data.client else None,
                                           "sent_cycle": data.first, "received_cycle": state["data_first"]}
        run.stats.setdefault(board, {})["pull"] = summary
        if board in wanted and found != wanted[board]:
            run.error(f"{board}: the cable pull found the receiver {found} at its flush in cycle {state['cycle']}, "
                      f"{wanted[board]} expected")
        elif board in wanted:
            kind3, data = summary.get("kind3", {}), summary.get("data", {})
            run.stats[board]["pull_used"] = (
                f"flush in cycle {state['cycle']} of {board}: kind 3 frame of {sender}{kind3.get('sender_port')} sent "
                f"from cycle {kind3.get('sent_cycle')} (split {kind3.get('split')}), suspended by the kind 1 frame of "
                f"{sender}{data.get('sender_port')} sent from cycle {data.get('sent_cycle')}")

        # counts of what was open
        after = [fields for fields in run.kind("RXK3") if fields[1] == board and float(fields[4]) >= state["time"]]
        orphan = int(bool(after) and after[0][3] == "0" and state["kind3_first"] > 0)
        expected = {"trunk_rx.abort": int(state["data_open"]), "trunk_rx.kind3_abort": int(state["kind3_open"]),
                    "trunk_rx.kind3_orphan": orphan, "trunk_rx.error": 0}
        summary["expected"] = expected
        for name, count in expected.items():
            value = values.get((board, name))
            if value != count:
                run.error(f"{board}: {name} is {value} after the cable pull, {count} expected for the receiver "
                          f"{found} at its flush")


# QUEUE MANAGER REBUILD
def rebuild_span(run, board):
    """First and last cycle of the one rebuild of a board, from the probe."""
    edges = []
    for fields in run.kind("QRB"):
        if fields[1] != board:
            continue
        try:
            edges.append((int(fields[2]), fields[3] == "1"))
        except (IndexError, ValueError):
            run.error(f"unparsed probe line: {' '.join(fields)}")
            return None
    if [up for _, up in edges] != [True, False]:
        run.error(f"{board}: {sum(up for _, up in edges)} rebuild starts and {sum(not up for _, up in edges)} ends "
                  f"in the log, one of each expected")
        return None
    return edges[0][0], edges[1][0]


def check_rebuild(run, uplink, values):
    """Frames across a queue manager rebuild. A frame committed before the rebuild, or in its first cycle, keeps its
    slots and leaves without err, a frame queued when it starts is dropped as UNCORRECTABLE of its port with the
    frame being stored, no frame is committed until the free list is built again, and split frames are counted
    before the rebuild, open across its start and after it."""
    wanted = run.checks.get("rebuild")
    if not wanted:
        return
    board = wanted["board"]
    span = rebuild_span(run, board)
    if span is None:
        return
    start, end = span
    enqueues = [item for item in run.log["QE"] if item[0] == board and item[1] < start]
    commits = [item for item in run.log["QC"] if item[0] == board]
    stored = {}
    for _, cycle, queue, order in enqueues:
        stored.setdefault(queue, []).append(cycle)
    kept = {}
    for _, cycle, port, split in commits:
        if cycle <= start:
            kept[port] = kept.get(port, 0) + 1
        elif cycle < end:
            run.error(f"{board}: commit of port {port} in cycle {cycle}, inside the rebuild of cycles {start} to {end}")

    # queued at the start, and the frame being stored
    targets = [event["target"] for event in run.settings.get("events", []) if event["do"] == "ecc"]
    stored_at_start = {frame["port"] for frame in run.manifest["frames"] if frame["role"] in targets}
    queued = {}
    for port in range(8):
        queued[port] = max(0, len(stored.get(port, [])) - kept.get(port, 0))
        expected = queued[port] + (port in stored_at_start)
        found = values.get((board, f"qm{port}.uncorrectable"))
        if found != expected:
            run.error(f"{board}{port}: {found} frames dropped as UNCORRECTABLE, {queued[port]} queued at the "
                      f"rebuild in cycle {start} and {int(port in stored_at_start)} being stored expected")

    # split frames before, across and after the start
    splits = [frame for frame in uplink[board].trunk if frame.split]
    across = [frame for frame in splits if frame.slots and frame.slots[0] < start <= frame.slots[-1]]
    for frame in across:
        if frame.error:
            run.error(f"{board}: the split frame on the trunk across the rebuild, cycles {frame.slots[0]} to "
                      f"{frame.slots[-1]}, left with err set")
    run.stats.setdefault(board, {}).update({
        "rebuild_start": start, "rebuild_end": end,
        "rebuild_splits_before": sum(1 for frame in splits if frame.slots and frame.slots[-1] < start),
        "rebuild_splits_across": len(across),
        "rebuild_splits_after": sum(1 for frame in splits if frame.slots and frame.slots[0] > end),
        "rebuild_queued": {port: count for port, count in queued.items() if count}})


# ECC INJECTION
CORE_NS = 25.6
CONTROL_MARGIN_NS = 1000.0
HOLD_WRITE_NS = 37 * CORE_NS           # a fronthaul word enters the hold line 37 cycles before its trunk slot
QUEUE_NS = ref_model.ENQUEUE_SLACK * CORE_NS
LINK_NS = 5000.0                        # trunk transmit interface to the far downlink buffer, with room


class EccInjections:
    """Injections of the case's ecc events: the frame each one hits, its fate and the counters it moves.

    A flip lands in a word of the next frame written into a buffer, or in a later access to a table, so each event
    must show that no other frame was written into the memory between the counter read ahead of the arming write and
    the end of its target frame. Frames of the roles an event names as companions are let through, because the
    event relies on their order (a descriptor reaches its memory only when the frame ahead still holds the head).
    """

    def __init__(self, run):
        self.run = run
        self.events = [event for event in run.settings.get("events", []) if event["do"] == "ecc"]
        self.lost = set()               # client hashes of targets lost on the far side of the trunk
        self.bad_receptions = set()     # (board, port, start field) of PRX lines of targets sent as bad
        self.stomps = {board: 0 for board in BOARDS}
        self.table_misses = {board: 0 for board in BOARDS}    # by source board
        self.results = []
        if not self.events:
            return
        self.accessed = {(fields[1], fields[2]): (int(fields[6], 16), float(fields[7]), fields[5])
                         for fields in run.kind("ACCESS")}
        self.received = [(fields[1], int(fields[2]), float(fields[3]), float(fields[4]), int(fields[5]), fields[6],
                          fields[7] == "1" and fields[8] == "0", fields[3]) for fields in run.kind("PRX")]
        self.clients = {board: [frame for frame in run.log["CIN"] if frame.board == board] for board in BOARDS}
        self.trunk = {board: {} for board in BOARDS}
        for frame in run.log["TRK"]:
            self.trunk[frame.board].setdefault(frame.hash, frame)
        for event in self.events:
            self.check_event(event)
        self.patch_log()

    # the model sees an accounted stomp as the frame it was, and an ingress drop as a frame that never queued
    def patch_log(self):
        patched = {}
        for result in self.results:
            if result["fate"] == "stomped" and result["trunk"] is not None:
                patched[id(result["trunk"])] = dataclasses.replace(result["trunk"], error=False,
                                                                    hash=result["client"].hash)
            if result["fate"] in ("dropped", "dropped_desc") and result["client"] is not None:
                patched[id(result["client"])] = dataclasses.replace(result["client"], error=True)
        for kind in ("TRK", "CIN"):
            self.run.log[kind] = [patched.get(id(item), item) for item in self.run.log[kind]]

    def value(self, board, label):
        found = self.accessed.get((board, label))
        if found is None or found[2] != "00":
            self.run.error(f"ecc: access {label} on {board} missing or refused")
            return None
        return found

    def class_of(self, board, port):
        return self.run.settings["classes"][board].get(str(port), "backhaul")

    def last_time(self, trunk):
        return trunk.first_time + (trunk.last - trunk.first) * CORE_NS

    def window(self, memory, frame, trunk):
        """Times between which the frame's words are written into the memory, rounded outwards."""
        memory = {"desc": "ingress", "link": "qm", "ring": "qm", "cam": "downlink"}.get(memory, memory)
        if memory in ("ingress", "calendar"):
            return frame.stamp_time - CONTROL_MARGIN_NS, frame.arrival_time + CONTROL_MARGIN_NS
        if memory == "hold":
            if trunk is None:
                return frame.arrival_time, frame.arrival_time + QUEUE_NS
            return trunk.first_time - HOLD_WRITE_NS - CONTROL_MARGIN_NS, self.last_time(trunk)
        if memory == "qm":
            end = self.last_time(trunk) if trunk is not None else frame.arrival_time + QUEUE_NS
            return frame.arrival_time, end
        if trunk is None:
            return None
        return trunk.first_time, self.last_time(trunk) + LINK_NS

    def writers(self, memory, board, port):
        # client frames whose words the memory takes, with their trunk frames
        memory = {"desc": "ingress", "link": "qm", "ring": "qm", "cam": "downlink"}.get(memory, memory)
        source = other(board) if memory == "downlink" else board
        found = []
        for frame in self.clients[source]:
            if memory == "ingress" and frame.port != port:
                continue
            if memory in ("hold", "calendar") and self.class_of(source, frame.port) != "fronthaul":
                continue
            if memory == "qm" and self.class_of(source, frame.port) == "fronthaul":
                continue
            found.append((frame, self.trunk[source].get(frame.hash)))
        return found

    def passed_on(self, memory, flips, data, word=0):
        # client bytes as an uncorrectable read passes them on: stored data bits of the word flipped
        if memory not in ("ingress", "hold", "qm"):
            return data
        changed = bytearray(data)
        for bit in {regmap.ECC_POSITIONS[position] for position in flips}:
            if bit < 256:
                changed[32 * word + bit // 8] ^= 1 << (bit % 8)
        return bytes(changed)

    def check_event(self, event):
        run = self.run
        name, memory, board = event["name"], event["memory"], event.get("board", "a")
        expect = event["expect"]
        tag = f"ecc_{name}"
        targets = [frame for frame in run.manifest["frames"] if frame["role"] == event["target"]]
        if len(targets) != 1 or "data" not in targets[0]:
            run.error(f"ecc {name}: {len(targets)} frames of role {event['target']}, one with its bytes needed")
            return
        target = targets[0]
        source = target["board"]
        if source != (other(board) if memory in ("downlink", "cam") else board):
            run.error(f"ecc {name}: the frame of {source} never passes the {memory} memory of {board}")
            return
        data = bytes.fromhex(target["data"])
        digest = f"{target['hash']:016x}"
        passed = f"{frame_tools.fnv1a(self.passed_on(memory, event['flips'], data, event.get('position', 0))):016x}"
        fate = expect["fate"]
        on_trunk = self.trunk[source].get(passed if fate == "stomped" else digest)
        client = next((frame for frame in self.clients[source] if frame.hash == digest), None)
        result = {"name": name, "fate": fate, "client": client, "trunk": on_trunk,
                  "queue_drops": expect.get("queue_drops", 1)}
        self.results.append(result)
        if fate in ("stomped", "error_on_wire", "discarded", "table_miss"):
            self.lost.add(digest)
        if client is None:
            run.error(f"ecc {name}: the target frame never reached the core of {source}")
            return

        # traffic under control
        opened = self.value(board, f"{tag}_corrected_before")
        armed = self.value(board, f"{tag}_disarmed" if event.get("disarm") else f"{tag}_armed")
        fired = self.value(board, f"{tag}_fired")
        if None in (opened, armed, fired):
            return
        span = self.window(memory, client, on_trunk)
        if span is None:
            run.error(f"ecc {name}: the target frame never left {source}, so it cannot reach the downlink of {board}")
            return
        if span[0] <= armed[1]:
            run.error(f"ecc {name}: the target frame was written at {span[0]:.0f} ns, before the register was set "
                      f"at {armed[1]:.0f} ns")
        companions = {f"{item['hash']:016x}" for item in run.manifest["frames"]
                      if item["role"] and item["role"] in event.get("companions", [])}
        for frame, trunk in self.writers(memory, board, event.get("port")):
            if frame is client or frame.hash in companions:
                continue
            other_span = self.window(memory, frame, trunk)
            if other_span is not None and other_span[1] >= opened[1] and other_span[0] <= span[1]:
                run.error(f"ecc {name}: the frame of {frame.board}{frame.port} at {frame.stamp_time:.0f} ns was "
                          f"written into the {memory} memory while the injection was armed")
        if memory in ("ingress", "desc"):
            read_out = self.last_time(on_trunk) if on_trunk is not None else client.arrival_time + QUEUE_NS
        else:
            read_out = span[1]

        # register read-back
        value = stimulus.ecc_value(event)
        if armed[0] != (0 if event.get("disarm") else value):
            run.error(f"ecc {name}: injection register read {armed[0]:08x} after it was set")
        if fired[0] & 1:
            run.error(f"ecc {name}: injection register still armed ({fired[0]:08x}) after the frame")

        # fate at the far end
        far = other(source)
        destination = (far, target["dest_port"])
        good = [item for item in self.received if item[0:2] == destination and item[5] == digest and item[6]]
        if fate == "intact":
            if not good:
                run.error(f"ecc {name}: frame not delivered intact to {far}{target['dest_port']}")
            if on_trunk is not None and on_trunk.error:
                run.error(f"ecc {name}: frame left {source} with err set")
        elif good:
            run.error(f"ecc {name}: frame delivered intact, {fate} expected")
        if fate == "stomped":
            if on_trunk is None or not on_trunk.error:
                run.error(f"ecc {name}: no frame with the flipped word and err set on the trunk of {source}")
            else:
                self.stomps[source] += 1
        if fate == "dropped" and (on_trunk is not None or passed in self.trunk[source]):
            run.error(f"ecc {name}: frame left {source} on the trunk, a drop in the queue manager expected")
        if fate in ("dropped_desc", "discarded") and on_trunk is not None:
            run.error(f"ecc {name}: frame left {source} on the trunk, {fate} expected")
        if fate == "discarded" and client.fcs_ok:
            run.error(f"ecc {name}: the target frame was received with a good FCS")
        if fate == "error_on_wire":
            bad = [item for item in self.received if item[0:2] == destination and not item[6] and
                   item[2] > span[0] and item[4] == target["length"]]
            if not bad:
                run.error(f"ecc {name}: no bad frame of {target['length']} bytes on {far}{target['dest_port']}")
            else:
                self.bad_receptions.add((bad[0][0], bad[0][1], bad[0][7]))
                read_out = max(read_out, bad[0][3])
        elif fate == "table_miss":
            self.table_misses[source] += 1
        elif memory == "downlink" and good:
            read_out = max(read_out, good[0][3])

        # counters around the frame
        for kind in ("corrected", "uncorrectable"):
            before = self.value(board, f"{tag}_{kind}_before")
            after = self.value(board, f"{tag}_{kind}_after")
            if before is None or after is None:
                continue
            if after[1] <= read_out:
                run.error(f"ecc {name}: {kind} counter read at {after[1]:.0f} ns, before the frame was read out at "
                          f"{read_out:.0f} ns")
            if after[0] - before[0] != expect[kind]:
                run.error(f"ecc {name}: {memory} {kind} counter moved by {after[0] - before[0]}, expected "
                          f"{expect[kind]}")

    def check_counts(self, values, windows):
        """Totals at the end: every ECC counter, the stomped frames and their drops, and the queue manager drops."""
        if not self.events:
            return
        run = self.run
        expected = {}
        for event in self.events:
            board = event.get("board", "a")
            name = stimulus.ecc_memory_name(event["memory"], event.get("port"))
            for kind in ("corrected", "uncorrectable"):
                key = (board, f"ecc.{name}.{kind}")
                expected[key] = expected.get(key, 0) + event["expect"][kind]
        for board in BOARDS:
            for name, _ in stimulus.ecc_counter_reads():
                found = values.get((board, name))
                if found != expected.get((board, name), 0):
                    run.error(f"ecc: {board} {name} is {found} at the end, {expected.get((board, name), 0)} expected")
        for board in BOARDS:
            stomped = sum(1 for result in self.results if result["fate"] == "stomped" and
                          result["client"] is not None and result["client"].board == board)
            if values.get((board, "uplink.stomped")) != stomped:
                run.error(f"ecc: {board} sent {values.get((board, 'uplink.stomped'))} stomped frames, {stomped} "
                          f"expected")
            errors = values.get((other(board), "trunk_rx.error"), 0)
            if not stomped <= errors <= stomped + windows.link_errors[other(board)]:
                run.error(f"ecc: {other(board)} dropped {errors} frames for err, {stomped} stomped frames sent")
            for port in range(8):
                # A rebuild also drops the frames queued at the time, which an event names as queue_drops, as a
                # count for the target's port or as counts by port.
                drops = 0
                for result in self.results:
                    if result["fate"] != "dropped" or result["client"] is None or result["client"].board != board:
                        continue
                    if isinstance(result["queue_drops"], dict):
                        drops += result["queue_drops"].get(str(port), 0)
                    elif result["client"].port == port:
                        drops += result["queue_drops"]
                found = values.get((board, f"qm{port}.uncorrectable"), 0)
                if found != drops:
                    run.error(f"ecc: {board}{port} queue manager dropped {found} frames as uncorrectable, {drops} "
                              f"expected")
        run.stats["ecc"] = {result["name"]: result["fate"] for result in self.results}


# REGISTER VALUES AND LINK RECOVERY
def check_values(run, values):
    # ranges a case sets on counters read at the end and on the accesses of its events
    accessed = {(fields[1], fields[2]): int(fields[6], 16) for fields in run.kind("ACCESS") if fields[5] == "00"}
    for key, wanted in run.checks.get("values", {}).items():
        board, name = key.split(".", 1)
        found = values.get((board, name), accessed.get((board, name)))
        if found is None:
            run.error(f"value {key} was never read")
        elif isinstance(wanted, dict):
            # bits under a mask
            if found & wanted["mask"] != wanted["value"]:
                run.error(f"value {key} is {found:08x}, expected {wanted['value']:08x} under mask {wanted['mask']:08x}")
        elif not wanted[0] <= found <= wanted[1]:
            run.error(f"value {key} is {found}, expected {wanted[0]} to {wanted[1]}")
        run.stats[key] = found
    for first, second in run.checks.get("equal", []):
        found = [values.get(tuple(key.split(".", 1)), accessed.get(tuple(key.split(".", 1)))) for key in (first, second)]
        if None in found or found[0] != found[1]:
            run.error(f"value {first} is {found[0]} and {second} is {found[1]}, expected equal")
    for total in run.checks.get("sums", []):
        found = [values.get(tuple(key.split(".", 1)), accessed.get(tuple(key.split(".", 1)))) for key in total["values"]]
        name = " + ".join(total["values"])
        if None in found:
            run.error(f"sum {name}: {total['values'][found.index(None)]} was never read")
            continue
        low, high = total["range"]
        if not low <= sum(found) <= high:
            run.error(f"sum {name} is {sum(found)}, expected {low} to {high}")
        run.stats[f"sum {name}"] = sum(found)


def check_mark_order(run):
    # Frames of a port that must leave the trunk after a mark, such as a cap write that releases them, or before it.
    # Frames that never left are judged by the delivery checks.
    times = marks(run)
    for key in ("left_before", "left_after"):
        for name, mark in run.checks.get(key, {}).items():
            if mark not in times:
                run.error(f"{key} {name}: mark {mark} was never reached")
                continue
            port_frames = [frame for frame in run.manifest["frames"] if f"{frame['board']}{frame['port']}" == name and
                           frame.get("trunk_time") is not None]
            if not port_frames:
                run.error(f"{key} {name}: no frame of the port left on the trunk")
                continue
            wrong = [frame for frame in port_frames if (frame["trunk_time"] < times[mark]) != (key == "left_before")]
            for frame in wrong[:5]:
                run.error(f"{name}: frame {frame['seq']} left the trunk at {frame['trunk_time']:.1f} ns, "
                          f"{'after' if key == 'left_before' else 'before'} {mark} at {times[mark]:.1f} ns")
            if len(wrong) > 5:
                run.error(f"{name}: {len(wrong) - 5} more frames left on the wrong side of {mark}")
            # A frame that reached its port after the mark proves nothing about a hold before it.
            waited = sum(1 for frame in port_frames if frame.get("sent_end", 1.0e18) < times[mark])
            run.stats[f"{name}.{key}"] = {"frames": len(port_frames), "arrived_before_mark": waited}
            if key == "left_after" and waited == 0:
                run.error(f"{key} {name}: no frame of the port arrived before {mark}")


def check_slips(run):
    # Each slip must take the link down by the receiver's own rule and bring it back inside the recovery limit.
    slips = run.kind("SLIP")
    expected = sum(1 for event in run.settings.get("events", []) if event["do"] == "slip")
    if len(slips) != expected:
        run.error(f"{len(slips)} slips logged for {expected} slip events")
    period_us = run.checks.get("marker_period_us", 128 * 2195 / 1024 / 85.714)
    accessed = {(fields[1], fields[2]): int(fields[6], 16) for fields in run.kind("ACCESS") if fields[5] == "00"}
    for fields in slips:
        direction, lane, time = int(fields[1]), fields[2], float(fields[4])
        receiver = "b" if direction == 0 else "a"
        tag = f"{receiver}_{lane}"
        down = poll_time(run, f"slipdown_{tag}", time)
        up = poll_time(run, f"sliplink_{tag}", time)
        if down is None or up is None:
            run.error(f"slip on lane {lane} into {receiver}: link down at {down}, up at {up}")
            continue
        run.stats[f"slip_{tag}"] = {"down_us": round((down - time) / 1000.0, 2),
                                    "up_us": round((up - time) / 1000.0, 1)}
        # 4 missed markers take at most 5 periods, and the register poll adds a few microseconds
        if down - time > 1000.0 * (5 * period_us + run.checks.get("poll_slack_us", 5.0)):
            run.error(f"slip into {receiver}: link went down {(down - time) / 1000.0:.1f} us after the slip")
        if up - time > 10.0e6:
            run.error(f"slip into {receiver}: link back only {(up - time) / 1.0e6:.2f} ms after the slip")
        failures = accessed.get((receiver, f"failures_{tag}"))
        missed = accessed.get((receiver, f"missed_{tag}"))
        retrains = accessed.get((receiver, f"retrains_{tag}"))
        if failures is None or missed is None or retrains is None:
            run.error(f"slip into {receiver}: training counters not read")
            continue
        if not (failures >= 16 or missed >= 4):
            run.error(f"slip into {receiver}: link left lock with {failures} check failures and {missed} missed "
                      f"markers")
        if retrains < 1:
            run.error(f"slip into {receiver}: no retraining counted")


def check_marker_faults(run):
    # Markers corrupted alone must take the link down by the missed-marker rule, not the check-failure rule.
    arms = run.kind("MARKERARM")
    expected = [event for event in run.settings.get("events", []) if event["do"] == "marker_fault"]
    if len(arms) != len(expected):
        run.error(f"{len(arms)} marker faults logged for {len(expected)} marker fault events")
    period_us = run.checks.get("marker_period_us", 128 * 2195 / 1024 / 85.714)
    accessed = {(fields[1], fields[2]): int(fields[6], 16) for fields in run.kind("ACCESS") if fields[5] == "00"}
    for fields in arms:
        direction, lane, periods, time = int(fields[1]), fields[2], int(fields[3]), float(fields[4])
        receiver = "b" if direction == 0 else "a"
        tag = f"{receiver}_{lane}"
        hits = [float(item[4]) for item in run.kind("MARKERFAULT")
                if int(item[1]) == direction and item[2] == lane and float(item[4]) >= time]
        if len(hits) < periods:
            run.error(f"marker fault into {receiver}: {len(hits)} of {periods} markers corrupted")
            continue
        down = poll_time(run, f"mfaultdown_{tag}", time)
        up = poll_time(run, f"mfaultlink_{tag}", time)
        if down is None or up is None:
            run.error(f"marker fault on lane {lane} into {receiver}: link down at {down}, up at {up}")
            continue
        fourth = hits[3]
        run.stats[f"marker_fault_{tag}"] = {"first_us": round((hits[0] - time) / 1000.0, 2),
                                            "down_after_fourth_us": round((down - fourth) / 1000.0, 2),
                                            "up_us": round((up - time) / 1000.0, 1)}
        # the fourth missed marker takes the link down, within a period and the register poll
        if down < fourth or down - fourth > 1000.0 * (period_us + run.checks.get("poll_slack_us", 5.0)):
            run.error(f"marker fault into {receiver}: link went down {(down - fourth) / 1000.0:.1f} us after "
                      f"the fourth corrupted marker")
        if up - time > 10.0e6:
            run.error(f"marker fault into {receiver}: link back only {(up - time) / 1.0e6:.2f} ms after the fault")
        failures = accessed.get((receiver, f"mfailures_{tag}"))
        missed = accessed.get((receiver, f"mmissed_{tag}"))
        retrains = accessed.get((receiver, f"mretrains_{tag}"))
        if failures is None or missed is None or retrains is None:
            run.error(f"marker fault into {receiver}: training counters not read")
            continue
        run.stats[f"marker_fault_{tag}"].update({"missed": missed, "failures": failures, "retrains": retrains})
        if missed != 4 or failures >= 16:
            run.error(f"marker fault into {receiver}: link left lock with {failures} check failures and {missed} "
                      f"missed markers, expected exactly 4 missed markers and fewer than 16 failures")
        if retrains < 1:
            run.error(f"marker fault into {receiver}: no retraining counted")


# TRACE
def check_client_drop_records(run, board, records, values):
    """Every drop counted by a client port has one drop record with its reason, unless DROPPED covers it."""
    found = {}
    for value in records:
        record = regmap.decode_record(value)
        if record["type"] != regmap.RECORD_DROP or record["queue"]:
            continue
        if record["reason"] >= len(regmap.CLIENT_DROP_REASONS) or value & 0x3FFFFFFFF0000000:
            run.error(f"{board}: client drop record {value:016x} has no valid reason")
            continue
        key = (record["port"], regmap.CLIENT_DROP_REASONS[record["reason"]])
        found[key] = found.get(key, 0) + 1
    dropped = values.get((board, "trace.dropped"))
    if dropped is None:
        run.error(f"{board}: trace DROPPED was not read")
        return
    unrecorded = 0
    for port in range(8):
        for name in regmap.CLIENT_DROP_REASONS:
            counted = values.get((board, f"client{port}.{name}"))
            if counted is None:
                run.error(f"{board}{port}: counter {name} was not read")
                continue
            recorded = found.get((port, name), 0)
            if recorded > counted:
                run.error(f"{board}{port}: {recorded} {name} drop records in the trace, {counted} counted")
            unrecorded += max(0, counted - recorded)
    if unrecorded > dropped:
        run.error(f"{board}: {unrecorded} client drops counted without a trace record, {dropped} records dropped")
    run.stats[f"trace_{board}"]["client_drops"] = {f"{port}.{name}": count for (port, name), count in
                                                    sorted(found.items())}
    run.stats[f"trace_{board}"]["dropped"] = dropped


# Loss accounting of a wrapped ring. A drop record carries the cycle of its port's strobe, which the runs show 2
# cycles after the frame's arrival at the probe; a window of 6 leaves room without reaching the next runt.
TIME_MASK = (1 << 20) - 1
DROP_LAG = 2
DROP_LAG_MAX = 6
DROP_ORDER_SLACK = 64      # a drop record can follow younger frame records by a few cycles


def signed_step(value):
    value &= TIME_MASK
    return value - (1 << 20) if value >= 1 << 19 else value


def calibration_writes(run, board, trunk):
    """Probe cycles no later than each CALIBRATION write of the case, from the time its host event starts."""
    go = [float(fields[1]) for fields in run.kind("GO")]
    address = regmap.TRACE + regmap.TRACE_CALIBRATION
    starts = []
    for event in run.settings.get("events", []):
        if event.get("board", "a") != board or not go:
            continue
        if event["do"] == "write" and event["address"] == address:
            starts.append(go[0] + 1000.0 * event["at_us"])
        elif event["do"] == "host" and event["steps"] and int(event["steps"][0].get("write", "-1"), 0) == address:
            starts.append(go[0] + 1000.0 * event["at_us"])
    cycles = []
    for time in sorted(starts):
        before = [frame for frame in trunk if frame.first_time <= time]
        if before:
            cycles.append(before[-1].first + int((time - before[-1].first_time) / CORE_NS))
    return cycles


def ring_view(run, board, ring, pointer, wrapped, entries, trunk, dropped, offset):
    """What the loss check needs of a run, small enough to keep as a test input."""
    hashes = {frame.hash for frame in trunk}
    # frames and drops from a little before the oldest frame record on, as older ones were overwritten anyway
    egress = {regmap.decode_record(value)["egress"] for _, value in entries
              if value >> 62 == regmap.RECORD_FRAME}
    kept = [frame.last for frame in trunk if (frame.last - offset) & TIME_MASK in egress]
    since = (min(kept) if kept else 0) - 1000
    trunk = [frame for frame in trunk if frame.last >= since]
    drops = sorted([frame.arrival, frame.port] for frame in run.log["CIN"]
                   if frame.board == board and frame.hash not in hashes and frame.arrival >= since)
    return {"generator": f"tb/scoreboard.py from the run of {run.manifest['name']}, board {board}",
            "board": board, "ring": ring, "pointer": pointer, "wrapped": wrapped, "dropped": dropped,
            "offset": offset, "records": [f"{value:016x}" for _, value in entries],
            "frames": [[frame.last, frame.client.port if frame.client else -1] for frame in trunk],
            "drops": drops, "holds": calibration_writes(run, board, trunk),
            "loss_sides": run.checks.get("trace_loss_sides", {}).get(board)}


def write_ring_view(view, path):
    # one field a line, so that an edited copy shows its change in a diff
    with open(path, "w") as handle:
        handle.write("{\n" + ",\n".join(f"{json.dumps(key)}: {json.dumps(value)}" for key, value in view.items()) +
                     "\n}\n")


def check_ring_losses(view):
    """Frame and drop records against the frames and drops of the run, and every loss record against the records
    that are missing since the loss record before it."""
    errors = []
    board, ring, pointer, wrapped = view["board"], view["ring"], view["pointer"], view["wrapped"]
    offset = view["offset"]
    values = [int(text, 16) for text in view["records"]]
    indices = [(pointer + k) % ring for k in range(len(values))] if wrapped else list(range(len(values)))
    records = [regmap.decode_record(value) for value in values]
    frames = [tuple(item) for item in view["frames"]]
    by_egress = {(last - offset) & TIME_MASK: position for position, (last, _) in enumerate(frames)}

    # frame records: trunk frames, each once and in trunk order
    absolute = {}
    kept_frames = {}
    previous = None
    for position, record in enumerate(records):
        if record["type"] != regmap.RECORD_FRAME:
            continue
        found = by_egress.get(record["egress"])
        if found is None:
            errors.append(f"{board}: frame record at ring index {indices[position]} (egress {record['egress']}) "
                          f"is no trunk frame")
            continue
        if found in kept_frames:
            errors.append(f"{board}: frame record at ring index {indices[position]} repeats the one at "
                          f"{indices[kept_frames[found]]}")
            continue
        if previous is not None and found < previous:
            errors.append(f"{board}: frame record at ring index {indices[position]} is older than the one before it")
        kept_frames[found] = position
        absolute[position] = frames[found][0]
        previous = found
    if not absolute:
        errors.append(f"{board}: no frame record of the ring is a trunk frame")
        return errors, {}

    # cycles of the other records, from the nearest frame record before them (or after, at the start)
    reference = None
    for position, record in enumerate(records):
        if position in absolute:
            reference = absolute[position]
            continue
        if record["type"] in (regmap.RECORD_DROP, regmap.RECORD_LOSS):
            base = reference if reference is not None else absolute[min(absolute)]
            absolute[position] = base + signed_step(record["cycle"] + offset - base)

    # drop records: each a frame that arrived and did not leave, once
    drops = [tuple(item) for item in view["drops"]]
    kept_drops = {}
    for position, record in enumerate(records):
        if record["type"] != regmap.RECORD_DROP:
            continue
        cycle = absolute[position]
        match = [number for number, (arrival, port) in enumerate(drops) if port == record["port"] and
                 number not in kept_drops and 0 <= cycle - arrival <= DROP_LAG_MAX]
        if record["queue"] or not match:
            errors.append(f"{board}: drop record at ring index {indices[position]} (port {record['port']}, cycle "
                          f"{cycle}) matches no dropped frame")
            continue
        kept_drops[match[0]] = position

    # events of the window that left no record: all lost, since frame records never leave the ring out of order
    start = absolute[min(kept_frames.values())]
    events = [(last, "uplink", position in kept_frames) for position, (last, _) in enumerate(frames)
              if last >= start]
    uncertain = 0
    for number, (arrival, port) in enumerate(drops):
        if arrival + DROP_LAG < start:
            continue
        if number not in kept_drops and arrival < start + DROP_ORDER_SLACK:
            uncertain += 1
            continue
        events.append((arrival + DROP_LAG, f"client{port}", number in kept_drops))
    events.sort()
    lost = [event for event in events if not event[2]]

    # each loss record counts what was lost at least two cycles before it and after the loss record before it
    losses = [(position, absolute[position], record["count"]) for position, record in enumerate(records)
              if record["type"] == regmap.RECORD_LOSS]
    complete = sum(count for _, _, count in losses) == view["dropped"]
    bursts = [[] for _ in losses]
    late = 0
    for event in lost:
        number = next((k for k, (_, cycle, _) in enumerate(losses) if cycle >= event[0] + 2), None)
        if number is None:
            late += 1
        else:
            bursts[number].append(event)
    if late:
        errors.append(f"{board}: {late} records missing from the ring after its last loss record")
    holds = sorted(view.get("holds", []))
    for number, ((position, cycle, count), burst) in enumerate(zip(losses, bursts)):
        if number > 0 and cycle <= losses[number - 1][1]:
            errors.append(f"{board}: loss record at ring index {indices[position]} is older than the one before it")
        if (number > 0 or complete) and count != len(burst):
            errors.append(f"{board}: loss record at ring index {indices[position]} counts {count}, but "
                          f"{len(burst)} records since the loss record before it are missing from the ring")
        elif count < len(burst):
            errors.append(f"{board}: loss record at ring index {indices[position]} counts {count}, fewer than the "
                          f"{len(burst)} records missing before it")
        if not burst or not holds:
            continue

        # a hold-off keeps each source's first record: the record kept just before a source's first loss must
        # come after the write, and nothing of that source is kept between its losses
        after = losses[number - 1][1] if number > 0 else start
        hold = [value for value in holds if after <= value <= burst[0][0]]
        if not hold:
            errors.append(f"{board}: records lost from cycle {burst[0][0]} with no CALIBRATION write before them")
            continue
        for source in sorted({event[1] for event in burst}):
            own = [event for event in events if event[1] == source]
            first = min(k for k, event in enumerate(own) if event in burst and not event[2])
            last = max(k for k, event in enumerate(own) if event in burst and not event[2])
            if any(event[2] for event in own[first:last + 1]):
                errors.append(f"{board}: {source} kept a record between records lost in one hold-off")
            slack = 0 if source == "uplink" else DROP_LAG_MAX - DROP_LAG
            if first == 0 or own[first - 1][0] + slack < hold[-1]:
                errors.append(f"{board}: {source} lost records from cycle {own[first][0]} but kept none after the "
                              f"CALIBRATION write, sent at cycle {hold[-1]}, so the record held through the hold-off "
                              f"is missing")

    sides = view.get("loss_sides")
    before = sum(1 for position, _, _ in losses if wrapped and indices[position] >= pointer)
    if sides is not None and (before < sides[0] or len(losses) - before < sides[1]):
        errors.append(f"{board}: {before} loss records before the end of the ring and {len(losses) - before} after "
                      f"it, at least {sides[0]} and {sides[1]} expected")
    stats = {"loss_records": [[indices[position], count] for position, _, count in losses],
             "lost_found": len(lost), "bursts": [len(burst) for burst in bursts], "uncertain_drops": uncertain,
             "kept_frames": len(kept_frames), "kept_drops": len(kept_drops), "complete": complete}
    return errors, stats


def check_trace_ring(run, board, uplink, values):
    """A ring that the case lets wrap: read oldest first, it must hold exactly the newest records written."""
    ring_log2 = run.settings["trace_ring_log2"]
    stats = run.stats.setdefault(f"trace_{board}", {})
    heads = [fields for fields in run.kind("TRACERING") if fields[1] == board]
    if len(heads) != 1:
        run.error(f"{board}: {len(heads)} ring readouts in the log, expected 1")
        return
    ring, pointer, wrapped, count = (int(field) for field in heads[0][2:6])
    if ring != 1 << ring_log2:
        run.error(f"{board}: the testbench was built with a ring of {ring} records, the case asks for {1 << ring_log2}")
        return
    entries = [(int(fields[2]), int(fields[3], 16)) for fields in run.kind("TRACE") if fields[1] == board]
    wanted_indices = [(pointer + k) % ring for k in range(ring)] if wrapped else list(range(pointer))
    if [index for index, _ in entries] != wanted_indices or count != len(wanted_indices):
        run.error(f"{board}: ring read back as {len(entries)} records from index "
                  f"{entries[0][0] if entries else '-'}, expected {len(wanted_indices)} from {wanted_indices[:1]}")
        return

    # memory side: every record the HyperRAM model took, and the highest byte written
    hram = [fields for fields in run.kind("HRAM") if fields[1] == board]
    if not hram or len(hram[-1]) < 7:
        run.error(f"{board}: the HyperRAM model gave no write count and no highest address")
        return
    written_bytes, write_end = int(hram[-1][3]), int(hram[-1][6])
    written = written_bytes // 8
    if written_bytes % 8:
        run.error(f"{board}: {written_bytes} bytes written to the HyperRAM, not whole records")
    if write_end > 8 * ring:
        run.error(f"{board}: the trace wrote byte {write_end - 1}, outside its ring of {8 * ring} bytes")
    if written % ring != pointer or (written >= ring) != bool(wrapped):
        run.error(f"{board}: {written} records written, so pointer {written % ring} and wrapped "
                  f"{int(written >= ring)}, read {pointer} and {wrapped}")

    # whole capture: every frame and drop was captured or counted as lost
    captured = values.get((board, "trace.captured"))
    dropped = values.get((board, "trace.dropped"))
    if captured is None or dropped is None:
        run.error(f"{board}: CAPTURED or DROPPED was not read")
        return
    trunk = sorted(uplink.trunk, key=lambda item: item.last)
    queue_drops = sum(values.get((board, f"qm{port}.{name}"), 0) for port in range(8)
                      for name in regmap.QM_DROP_REASONS)
    client_drops = sum(values.get((board, f"client{port}.{name}"), 0) for port in range(8)
                       for name in regmap.CLIENT_DROP_REASONS)
    if captured + dropped != len(trunk) + queue_drops + client_drops:
        run.error(f"{board}: CAPTURED {captured} and DROPPED {dropped}, but {len(trunk)} frames left and "
                  f"{queue_drops + client_drops} drops were counted")

    # ring contents, newest first: frame records are the last trunk frames in order, with their own fields
    records = [regmap.decode_record(value) for _, value in entries]
    frames = [(position, record) for position, record in enumerate(records) if record["type"] == regmap.RECORD_FRAME]
    losses = [record["count"] for record in records if record["type"] == regmap.RECORD_LOSS]
    times = [record["time"] for record in records if record["type"] == regmap.RECORD_TIME]
    if not frames or not trunk:
        run.error(f"{board}: {len(frames)} frame records in the ring and {len(trunk)} trunk frames")
        return
    offset = (trunk[-1].last - frames[-1][1]["egress"]) % (1 << 20)
    unlost = dropped == 0
    if unlost:
        for back, (position, record) in enumerate(reversed(frames)):
            frame = trunk[len(trunk) - 1 - back] if back < len(trunk) else None
            if frame is None or (frame.last - record["egress"]) % (1 << 20) != offset:
                wanted = f"is not trunk frame {len(trunk) - 1 - back} of {len(trunk)}" if frame else \
                    "is one more than the trunk frames"
                run.error(f"{board}: frame record at ring index {entries[position][0]} (egress {record['egress']}) "
                          f"{wanted}")
                return
            if ref_model.record_fields(record) != ref_model.trace_fields(frame, uplink):
                run.error(f"{board}: frame record at ring index {entries[position][0]} shows "
                          f"{ref_model.record_fields(record)}, the trunk {ref_model.trace_fields(frame, uplink)}")
    else:
        # With records lost the ring has gaps, so each frame record is found by its egress cycle.
        by_egress = {(frame.last - offset) % (1 << 20): frame for frame in trunk}
        for position, record in frames:
            frame = by_egress.get(record["egress"])
            if frame is not None and ref_model.record_fields(record) != ref_model.trace_fields(frame, uplink):
                run.error(f"{board}: frame record at ring index {entries[position][0]} shows "
                          f"{ref_model.record_fields(record)}, the trunk {ref_model.trace_fields(frame, uplink)}")
        view = ring_view(run, board, ring, pointer, wrapped, entries, trunk, dropped, offset)
        write_ring_view(view, os.path.join(run.run_dir, f"ring_view_{board}.json"))
        loss_errors, stats["losses"] = check_ring_losses(view)
        run.errors.extend(loss_errors)
    if unlost and run.checks.get("trace_loss_sides", {}).get(board):
        run.error(f"{board}: no record was lost, but the case needs loss records on both sides of the ring's end")
    previous = None
    crossings = 0
    for position, record in frames:
        if previous is not None:
            step = (record["egress"] - previous[1]["egress"]) % (1 << 20)
            if step == 0 or step >= 1 << 19:
                run.error(f"{board}: frame record at ring index {entries[position][0]} is older than the one at "
                          f"{entries[previous[0]][0]}")
            if entries[position][0] < entries[previous[0]][0]:
                crossings += 1
        previous = (position, record)
    if wrapped and pointer != 0 and crossings != 1:
        run.error(f"{board}: {crossings} frame record pairs across the end of the ring, expected 1")

    # drop records: never more than counted, and all of them when nothing was overwritten or lost
    found = {}
    for position, record in enumerate(records):
        if record["type"] != regmap.RECORD_DROP:
            continue
        names = regmap.QM_DROP_REASONS if record["queue"] else regmap.CLIENT_DROP_REASONS
        if record["reason"] >= len(names):
            run.error(f"{board}: drop record at ring index {entries[position][0]} has no valid reason")
            continue
        key = f"{'qm' if record['queue'] else 'client'}{record['port']}.{names[record['reason']]}"
        found[key] = found.get(key, 0) + 1
        later = [item for item in frames if item[0] > position]
        if later and (later[0][1]["egress"] - record["cycle"]) % (1 << 20) >= 1 << 19:
            run.error(f"{board}: drop record at ring index {entries[position][0]} is younger than the frame record "
                      f"written after it")
    for key, recorded in sorted(found.items()):
        counted = values.get((board, key), 0)
        if recorded > counted or (not wrapped and unlost and recorded != counted):
            run.error(f"{board}: {recorded} drop records {key} in the ring, {counted} counted")
    if not wrapped and unlost:
        for port in range(8):
            for names, source in ((regmap.QM_DROP_REASONS, "qm"), (regmap.CLIENT_DROP_REASONS, "client")):
                for name in names:
                    key = f"{source}{port}.{name}"
                    if values.get((board, key), 0) and key not in found:
                        run.error(f"{board}: {values[(board, key)]} drops {key} counted, none in the ring")

    # time and loss records: what the HyperRAM took beyond CAPTURED
    span = [((frame.last - offset) >> 20) for frame in trunk]
    windows = len(set(span))
    extra = written - captured
    if sum(losses) > dropped:
        run.error(f"{board}: loss records in the ring add up to {sum(losses)}, DROPPED is {dropped}")
    if not unlost and sum(losses) == dropped and extra != windows + len(losses):
        run.error(f"{board}: {extra} records written beyond CAPTURED, expected {windows} time records and the "
                  f"{len(losses)} loss records of the ring")
    if unlost and (losses or extra != windows):
        run.error(f"{board}: {extra} records written beyond CAPTURED and {len(losses)} loss records with nothing lost, "
                  f"expected {windows} time records")
    if not wrapped and times[:1] and (times[0] >> 20) != span[0]:
        run.error(f"{board}: first time record {times[0]:08x} does not fit the first frame")
    if not wrapped and not times:
        run.error(f"{board}: no time record in a ring that has not wrapped")

    limits = run.checks.get("trace_wraps", {}).get(board)
    if limits is not None and not limits[0] <= written // ring <= limits[1]:
        run.error(f"{board}: the ring wrapped {written // ring} times, expected {limits[0]} to {limits[1]}")

    stats.update({"ring": ring, "pointer": pointer, "wrapped": wrapped, "written": written,
                  "wraps": written // ring, "overwritten": max(0, written - ring), "read": len(entries),
                  "frame_records": len(frames), "drop_records": sum(found.values()), "loss_records": len(losses),
                  "time_records": len(times), "captured": captured, "dropped": dropped, "trunk_frames": len(trunk),
                  "end_crossings": crossings, "highest_byte": write_end - 1})


# WHOLE RUN
def check_run(run_dir):
    run = Run(run_dir)
    finish = run.kind("FINISH")
    if not finish:
        run.error("the simulation did not finish")
    elif finish[-1][3] != "finished":
        run.error(f"the simulation stopped: {' '.join(finish[-1][3:])}")
    for fields in run.kind("ERROR"):
        run.error("testbench: " + " ".join(fields[2:]))
    if not finish or finish[-1][3] != "finished":
        return run.errors, run.stats

    windows = Windows(run)
    run.windows = windows
    ecc = EccInjections(run)
    options = {"enqueue_slack": run.checks.get("enqueue_slack", ref_model.ENQUEUE_SLACK),
               "work_conserving": run.checks.get("work_conserving", True),
               "midhaul_delay_check": run.checks.get("midhaul_delay_check", True)}
    uplink = {}
    # A pin-level run has no core probe, so the uplink is judged only by what reaches the far PHYs.
    pins = ["LEVEL", "pins"] in run.kind("LEVEL")
    run.stats["level"] = "pins" if pins else "core"
    # The abut check runs only where a case asks for it: true for both boards, or a list of boards.
    abut = run.checks.get("midhaul_abut", False)
    for board in BOARDS:
        options["fronthaul_loss_allowed"] = windows.fronthaul_loss_allowed(board)
        options["midhaul_abut"] = abut is True or isinstance(abut, list) and board in abut
        registers = run.settings.get("registers", {}).get(board, {})
        options["midhaul_bound"] = registers.get("midhaul_bound", ref_model.MIDHAUL_BOUND)
        options["midhaul_yield"] = registers.get("qm_midhaul_yield", ref_model.MIDHAUL_YIELD)
        if pins:
            result = ref_model.Result(stats={"uplink_model": "not run"})
        else:
            result = ref_model.check_board(run.log, board, port_settings(run, board), options)
        uplink[board] = result
        run.errors.extend(result.errors)
        run.stats[board] = result.stats

    missing, lost = check_delivery(run, windows, uplink, ecc)
    values = counters(run)
    if values:
        check_counters(run, values, missing, lost, windows, ecc)
        ecc.check_counts(values, windows)
        kind3 = any(frame.kind == ref_model.KIND_MIDHAUL for board in BOARDS for frame in uplink[board].trunk)
        if stimulus.has_midhaul(run.settings):
            check_midhaul_counters(run, values, uplink, ecc)
        if stimulus.has_midhaul(run.settings) or kind3:
            check_kind3_counters(run, values, uplink, ecc)
            check_cut_deliveries(run, uplink)
        check_split_counters(run, values, uplink, ecc)
    else:
        run.error("no counters were read")
    check_values(run, values)
    check_mark_order(run)
    check_pull_state(run, uplink, values)
    check_rebuild(run, uplink, values)
    check_slips(run)
    check_marker_faults(run)
    check_core_resets(run, values)

    if run.settings.get("trace") and run.settings.get("trace_ring_log2") is not None:
        for board in BOARDS:
            check_trace_ring(run, board, uplink[board], values)
    elif run.settings.get("trace"):
        for board in BOARDS:
            records = [int(fields[3], 16) for fields in run.kind("TRACE") if fields[1] == board]
            trace_errors = ref_model.Result()
            summary = ref_model.check_trace(records, board, uplink[board], trace_errors)
            run.stats[f"trace_{board}"] = summary
            run.errors.extend(trace_errors.errors)
            if summary["lost"] == 0:
                for port in range(8):
                    counted = sum(values.get((board, f"qm{port}.{name}"), 0) for name in regmap.QM_DROP_REASONS)
                    if summary["drops"].get(port, 0) != counted:
                        run.error(f"{board}{port}: {summary['drops'].get(port, 0)} drop records in the trace, "
                                  f"{counted} drops counted by the queue manager")
            check_client_drop_records(run, board, records, values)
            if any(frame.kind == ref_model.KIND_MIDHAUL and not frame.split for frame in uplink[board].trunk) and \
                    not summary.get("midhaul"):
                run.error(f"{board}: midhaul frames left but the trace shows no midhaul record")
            if any(frame.split for frame in uplink[board].trunk) and not summary.get("split"):
                run.error(f"{board}: split frames left but the trace shows no record of class 3")
            written = [int(fields[3]) for fields in run.kind("HRAM") if fields[1] == board]
            if not written or written[0] == 0:
                run.error(f"{board}: no trace burst reached the HyperRAM")

    # closest pair of one port's frames on the trunk, which bunch in the far downlink buffer
    for board in BOARDS:
        last = {}
        spacing = None
        for frame in sorted(uplink[board].trunk, key=lambda item: item.last):
            port = frame.client.port
            if port in last:
                gap = frame.last - last[port]
                spacing = gap if spacing is None else min(spacing, gap)
            last[port] = frame.last
        run.stats[board]["min_port_spacing"] = spacing if spacing is not None else 1 << 30

    # clock gates that must have closed, and opened again, after configuration
    gate_lines = {(fields[1], fields[2], fields[3]) for fields in run.kind("GATE")}
    for step in ("closed", "reopened"):
        for name in run.checks.get(f"gates_{step}", []):
            board, unit = name.split(".")
            if (board, unit, step) not in gate_lines:
                run.error(f"clock gate {board} {unit} never {step}")

    for name, maximum in run.checks.get("at_most", {}).items():
        board, stat = name.split(".")
        found = run.stats.get(board, {}).get(stat)
        if found is None or found > maximum:
            run.error(f"coverage {name} is {found}, at most {maximum} needed")

    for name, minimum in run.checks.get("require", {}).items():
        board, stat = name.split(".")
        found = run.stats.get(board, {}).get(stat, 0)
        if found < minimum:
            run.error(f"coverage {name} is {found}, at least {minimum} needed")

    result = {"errors": run.errors, "stats": run.stats,
              "egress": {board: uplink[board].egress for board in BOARDS}}
    with open(os.path.join(run_dir, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    return run.errors, run.stats


def compare_pair(first_dir, second_dir):
    """Every fronthaul frame has the same stamp, arrival and egress in both runs."""
    errors = []
    loaded = []
    for run_dir in (first_dir, second_dir):
        with open(os.path.join(run_dir, "result.json")) as handle:
            loaded.append(json.load(handle)["egress"])
    for board in BOARDS:
        one, two = loaded[0].get(board, {}), loaded[1].get(board, {})
        if set(one) != set(two):
            errors.append(f"{board}: {len(set(one) ^ set(two))} fronthaul frames left in only one of the runs")
        for digest in sorted(set(one) & set(two)):
            if one[digest] != two[digest]:
                errors.append(f"{board}: fronthaul frame {digest}: stamp, arrival, first and last {one[digest]} "
                              f"against {two[digest]}")
        if not one:
            errors.append(f"{board}: no fronthaul frame to compare")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check one testbench run, or compare the two runs of a pair.")
    parser.add_argument("run_dir")
    parser.add_argument("--pair", help="second run directory of an acceptance pair")
    parser.add_argument("--ring-view", action="store_true",
                        help="run_dir is a ring view that a run wrote, whose losses are checked alone")
    args = parser.parse_args()
    if args.ring_view:
        try:
            with open(args.run_dir) as handle:
                view = json.load(handle)
            errors, stats = check_ring_losses(view)
        except (OSError, ValueError, KeyError, TypeError, IndexError) as problem:
            print(f"FAIL trace ring losses: the view cannot be read ({problem})")
            return 2
        print(json.dumps(stats))
        for text in errors:
            print(text)
        print(f"{'FAIL' if errors else 'PASS'} trace ring losses: {len(errors)} errors")
        return 1 if errors else 0
    if args.pair:
        errors = compare_pair(args.run_dir, args.pair)
    else:
        errors, stats = check_run(args.run_dir)
        print(json.dumps(stats, indent=None)[:2000])
    for text in errors[:40]:
        print(text)
    if len(errors) > 40:
        print(f"... {len(errors) - 40} more")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())


# FULL-LENGTH RUNS
# Line rate of a gigabit client in frames per ms for n-byte frames, which take n + 20 bytes of line time.
LINE_BYTES_PER_MS = 125000.0
CORE_CYCLES_PER_MS = 39062.5
RATE_TOLERANCE = 0.001
TRACE_RING_BYTES = 8 * 1024 * 1024
RECOVERY_LIMIT_MS = 10.0


def line_frames_per_ms(length):
    return LINE_BYTES_PER_MS / (length + 20)


def rate_of(items):
    """Frames and bytes per ms over (time in ns, bytes) items, first start to last start."""
    items = sorted(items)
    if len(items) < 2 or items[-1][0] <= items[0][0]:
        return None
    span = items[-1][0] - items[0][0]
    return {"frames": len(items), "span_ms": round(span / 1.0e6, 4),
            "frames_per_ms": (len(items) - 1) * 1.0e6 / span,
            "bytes_per_ms": sum(length for _, length in items[:-1]) * 1.0e6 / span}


def long_events(path):
    # Field counts guard against the cut last line of a log whose simulation was stopped.
    wanted = {"PTX": 6, "PRX": 11, "CIN": 13, "TRK": 10, "TMH": 10, "REGR": 7, "POLL": 7, "DRST": 5, "PULL": 3,
              "REPLACE": 3, "PHYCLK": 5, "LINK": 4, "GO": 2, "FINISH": 4, "START": 2}
    events = {name: [] for name in wanted}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in events and len(fields) >= wanted[fields[0]]:
                events[fields[0]].append(fields)
    return events


def long_figures(run_dir):
    """Rates, trunk load, fronthaul delay, trace record rate and recovery times of a full-length run, with the
    errors of those figures against their limits."""
    with open(os.path.join(run_dir, "manifest.json")) as handle:
        manifest = json.load(handle)
    settings = manifest["settings"]
    plan = settings.get("long", {})
    figures = {"ports": {}, "trunk": {}, "delay": {}, "trace": {}, "training": {}, "recovery": {}, "midhaul": {},
               "drops": {}}
    errors = []
    path = os.path.join(run_dir, "run.log")
    if not os.path.exists(path):
        return figures, ["the simulation wrote no event log"]
    events = long_events(path)
    if not events["FINISH"] or events["FINISH"][-1][3] != "finished":
        errors.append("the simulation did not finish")
    go = float(events["GO"][0][1]) if events["GO"] else None
    if go is None:
        return figures, errors + ["traffic never started"]

    # ports: offered at the PHY, taken in at the core, delivered at the far port
    frame_bytes = plan.get("frame_bytes")
    sent = {}
    for fields in events["PTX"]:
        sent.setdefault((fields[1], int(fields[2])), []).append((float(fields[4]), int(fields[3])))
    lengths = {(frame["board"], frame["port"], frame["seq"]): frame["length"] for frame in manifest["frames"]}
    core = {}
    for fields in events["CIN"]:
        if fields[7] == "1" and fields[8] == "0":
            core.setdefault((fields[1], int(fields[2])), []).append((float(fields[11]), int(fields[5])))
    received = {}
    for fields in events["PRX"]:
        if fields[7] == "1" and fields[8] == "0" and fields[9] == "1":
            received.setdefault((fields[1], int(fields[2])), []).append((float(fields[3]), int(fields[5])))
    for (board, port), items in sorted(sent.items()):
        offered = rate_of([(time, lengths[(board, port, seq)]) for time, seq in items])
        row = {"offered": offered, "core": rate_of(core.get((board, port), [])),
               "delivered": rate_of(received.get((other(board), port), []))}
        figures["ports"][f"{board}{port}"] = row
        if frame_bytes is None:
            continue
        # Mixed lengths: the line rate in frames is taken from the mean length of the frames that the offered rate
        # counts, which are all but the last.
        if frame_bytes == "mixed":
            if offered is None:
                errors.append(f"{board}{port}: no offered rate")
                continue
            counted = [lengths[(board, port, seq)] for _, seq in sorted(items)[:-1]]
            line = line_frames_per_ms(sum(counted) / len(counted))
        else:
            line = line_frames_per_ms(frame_bytes)
        row["line_frames_per_ms"] = line
        for where in ("offered", "core", "delivered"):
            if where == "delivered" and f"{board}{port}" in plan.get("saturated", []):
                continue
            found = row[where]
            if found is None:
                errors.append(f"{board}{port}: no {where} rate")
                continue
            found["ratio"] = found["frames_per_ms"] / line
            # A frame reaches the far port after a delay that grows with its length and its wait for the trunk,
            # up to some 50 us for midhaul, so with mixed lengths the far port is judged by its count of frames.
            if where == "delivered" and frame_bytes == "mixed":
                if found["frames"] != offered["frames"]:
                    errors.append(f"{board}{port}: {found['frames']} of {offered['frames']} frames delivered")
                continue
            if abs(found["ratio"] - 1.0) > RATE_TOLERANCE:
                errors.append(f"{board}{port}: {where} {found['frames_per_ms']:.2f} frames/ms against "
                              f"{line:.2f} at line rate")
            if found["span_ms"] < plan.get("length_ms", 0.0) * (1.0 - RATE_TOLERANCE):
                errors.append(f"{board}{port}: {where} frames span {found['span_ms']} ms, "
                              f"{plan['length_ms']} ms needed")

    # trunk: data words of each uplink board against its core cycles
    for board in plan.get("uplink", ""):
        frames = [fields for fields in events["TRK"] if fields[1] == board and float(fields[9]) >= go]
        if len(frames) < 2:
            errors.append(f"{board}: no trunk traffic")
            continue
        # first word to first word, so the last frame's words are left out
        cycles = int(frames[-1][2]) - int(frames[0][2])
        words = sum(int(fields[4]) for fields in frames[:-1])
        rate = rate_of([(float(fields[9]), int(fields[5])) for fields in frames])
        # midhaul words count by the frame's first word, as the data frames do
        words += sum(int(fields[4]) for fields in events["TMH"] if fields[1] == board and
                     int(frames[0][2]) <= int(fields[2]) < int(frames[-1][2]))
        row = dict(rate, load=words / cycles, words=words, cycles=cycles)
        figures["trunk"][board] = row
        if isinstance(frame_bytes, int):
            ports = len([key for key in sent if key[0] == board])
            expected = ports * line_frames_per_ms(frame_bytes) * ((frame_bytes + 31) // 32) / CORE_CYCLES_PER_MS
            row["expected_load"] = expected
            row["line_frames_per_ms"] = ports * line_frames_per_ms(frame_bytes)
            if abs(row["load"] / expected - 1.0) > RATE_TOLERANCE:
                errors.append(f"{board}: trunk load {row['load']:.4f} against {expected:.4f} at line rate")
            if abs(row["frames_per_ms"] / row["line_frames_per_ms"] - 1.0) > RATE_TOLERANCE:
                errors.append(f"{board}: trunk {row['frames_per_ms']:.1f} frames/ms against "
                              f"{row['line_frames_per_ms']:.1f}")
        if "trunk_load" in plan and row["load"] < plan["trunk_load"]:
            errors.append(f"{board}: trunk load {row['load']:.4f}, {plan['trunk_load']} needed")

    # fronthaul delay, from the egress that the model confirmed
    result_path = os.path.join(run_dir, "result.json")
    if os.path.exists(result_path):
        with open(result_path) as handle:
            result = json.load(handle)
        for board, egress in result["egress"].items():
            if not egress:
                continue
            delays = [last - stamp for stamp, arrival, first, last in egress.values()]
            holds = [first - arrival for stamp, arrival, first, last in egress.values()]
            bound_cycles = result["stats"][board]["bound"]
            figures["delay"][board] = {"frames": len(delays), "min": min(delays), "max": max(delays),
                                       "hold_min": min(holds), "hold_max": max(holds), "bound": bound_cycles}
            if max(delays) > bound_cycles:
                errors.append(f"{board}: fronthaul delay {max(delays)} cycles above the bound {bound_cycles}")
            if min(holds) != ref_model.HOLD:
                errors.append(f"{board}: shortest hold {min(holds)} cycles, {ref_model.HOLD} expected")
    else:
        errors.append("the scoreboard wrote no result")

    # midhaul delay, stamp to last word, and the drop counters of every uplink port
    values = {(fields[1], fields[2]): int(fields[5], 16) for fields in events["REGR"] if fields[4] == "00"}
    for board in plan.get("midhaul", ""):
        errors += midhaul_figures(board, manifest, events, values, figures)

    # trace: ring position and DROPPED sampled during the traffic
    if plan.get("trace"):
        board = plan["trace"]
        samples = {}
        for fields in events["REGR"]:
            if fields[1] != board or "_" not in fields[2]:
                continue
            name, _, number = fields[2].rpartition("_")
            if not number.isdigit():
                continue
            if fields[4] != "00":
                errors.append(f"{board}: sample {fields[2]} read with status {fields[4]}")
            samples.setdefault(name, []).append((float(fields[6]), int(fields[5], 16)))
        final_dropped = [int(fields[5], 16) for fields in events["REGR"]
                         if fields[1] == board and fields[2] == "trace.dropped"]
        traffic_end = max([float(fields[5]) for fields in events["PTX"] if fields[1] == board] + [go])
        pointer = [item for item in samples.get("trace_pointer", []) if go + 0.5e6 <= item[0] <= traffic_end]
        if len(pointer) < 2:
            errors.append(f"{board}: fewer than two trace pointer samples during the traffic")
        else:
            records = sum((later[1] - earlier[1]) % (1 << 20) for earlier, later in zip(pointer, pointer[1:]))
            span = pointer[-1][0] - pointer[0][0]
            frames = sum(1 for fields in events["CIN"] if fields[1] == board and
                         pointer[0][0] <= float(fields[11]) < pointer[-1][0])
            record_rate = records * 1.0e9 / span
            history = TRACE_RING_BYTES / (8 * record_rate) * 1.0e3
            # DROPPED counts on until a write clears it, so the last reading holds every loss
            dropped = max([value for _, value in samples.get("trace_dropped", [])] + final_dropped + [0])
            figures["trace"][board] = {"span_ms": round(span / 1.0e6, 3), "records": records,
                                       "records_per_s": record_rate, "bytes_per_s": 8 * record_rate,
                                       "frames_at_core": frames, "history_ms": history, "dropped": dropped,
                                       "samples": len(samples.get("trace_dropped", []))}
            if not final_dropped:
                errors.append(f"{board}: DROPPED was not read at the end")
            if dropped:
                errors.append(f"{board}: the trace dropped {dropped} records")
            if frames == 0 or abs(records / frames - 1.0) > 0.005:
                errors.append(f"{board}: {records} trace records for {frames} frames at the core")
            # The rate is taken from 0.5 ms after the start, and the samples may miss up to 0.5 ms at the end.
            if span < (plan.get("length_ms", 0.0) - 1.0) * 1.0e6:
                errors.append(f"{board}: trace rate measured over {span / 1.0e6:.2f} ms only")

    # training and recovery, from the link state and the PHY clocks
    if plan.get("recovery"):
        links = [(fields[1], fields[2] == "1", float(fields[3])) for fields in events["LINK"]]
        releases = [(fields[1], float(fields[4])) for fields in events["DRST"] if fields[2] == "11" and
                    fields[3] == "1"]
        for board in BOARDS:
            ups = [time for name, up, time in links if name == board and up]
            before = [time for name, time in releases if name == board and ups and time < ups[0]]
            if not ups or not before:
                errors.append(f"{board}: no link up after power-up")
                continue
            figures["training"][board] = {"ms": (ups[0] - before[-1]) / 1.0e6}
        for fields in events["REPLACE"]:
            direction, replaced = int(fields[1]), float(fields[2])
            pulled = max(float(item[2]) for item in events["PULL"] if float(item[2]) <= replaced)
            receivers = {0: ["b"], 1: ["a"], 2: ["a", "b"]}[direction]
            for board in receivers:
                ups = [time for name, up, time in links if name == board and up and time > replaced]
                downs = [time for name, up, time in links if name == board and not up and pulled <= time]
                if not ups:
                    errors.append(f"{board}: link never back after the cable pull")
                    continue
                releases_after = [time for name, time in releases if name == board and replaced <= time <= ups[0]]
                figures["recovery"][f"pull_{board}"] = {
                    "down_us": (downs[0] - pulled) / 1.0e3 if downs else None,
                    "ms": (ups[0] - replaced) / 1.0e6,
                    "training_ms": (ups[0] - releases_after[-1]) / 1.0e6 if releases_after else None}
        starts = [(fields[1], int(fields[2]), float(fields[4])) for fields in events["PHYCLK"] if fields[3] == "1"]
        for board, port, started in starts:
            domain = [float(fields[4]) for fields in events["DRST"] if fields[1] == board and
                      int(fields[2]) == 2 + port and fields[3] == "1" and float(fields[4]) >= started]
            taken = [float(fields[11]) for fields in events["CIN"] if fields[1] == board and
                     int(fields[2]) == port and float(fields[11]) >= started]
            if not taken:
                errors.append(f"{board}{port}: no frame reached the core after its PHY clock returned")
                continue
            figures["recovery"][f"phy_{board}{port}"] = {
                "domain_us": (domain[0] - started) / 1.0e3 if domain else None,
                "ms": (min(taken) - started) / 1.0e6}
        expected = len(events["REPLACE"]) and sum(len({0: "b", 1: "a", 2: "ab"}[int(fields[1])])
                                                  for fields in events["REPLACE"])
        if not events["REPLACE"] or not starts:
            errors.append("the run has no cable pull or no PHY clock restart")
        if len([key for key in figures["recovery"] if key.startswith("pull")]) != expected:
            errors.append("a relink time is missing")
        for key, row in list(figures["training"].items()) + list(figures["recovery"].items()):
            if row["ms"] > RECOVERY_LIMIT_MS:
                errors.append(f"{key}: {row['ms']:.3f} ms against the {RECOVERY_LIMIT_MS} ms limit")
    return figures, errors


def midhaul_figures(board, manifest, events, values, figures):
    """Midhaul delays of one uplink board from the probe's client and trunk lines, the uplink's midhaul counters,
    and the drops of each of its ports by reason. Returns the errors."""
    errors = []
    settings = manifest["settings"]
    classes = {port: stimulus.port_class(settings, board, port) for port in range(8)}
    midhaul = [port for port in range(8) if classes[port] == "midhaul"]
    fronthaul = [port for port in range(8) if classes[port] == "fronthaul"]
    stamps = {fields[6]: int(fields[3]) for fields in events["CIN"] if fields[1] == board and
              int(fields[2]) in midhaul and fields[7] == "1" and fields[8] == "0"}
    delays = [int(fields[3]) - stamps[fields[7]] for fields in events["TMH"] if fields[1] == board and
              fields[7] in stamps]
    registers = settings.get("registers", {}).get(board, {})
    bound_cycles = registers.get("midhaul_bound", ref_model.MIDHAUL_BOUND)
    yield_cycles = registers.get("qm_midhaul_yield", ref_model.MIDHAUL_YIELD)
    target = ref_model.midhaul_target(len(fronthaul), len(midhaul), yield_cycles)
    worst = ref_model.midhaul_worst(len(fronthaul), len(midhaul), yield_cycles)
    if not delays:
        return [f"{board}: no midhaul frame reached the trunk"]
    row = {"frames": len(delays), "sent": len(stamps), "min": min(delays), "max": max(delays),
           "late": sum(1 for delay in delays if delay > bound_cycles),
           "over_worst": sum(1 for delay in delays if delay > worst), "bound": bound_cycles,
           "target": round(target, 1), "worst": round(worst, 1)}
    if row["frames"] != row["sent"]:
        errors.append(f"{board}: {row['sent']} midhaul frames at the core, {row['frames']} on the trunk")
    if row["late"]:
        errors.append(f"{board}: {row['late']} midhaul frames above MIDHAUL_BOUND {bound_cycles}, longest {row['max']}")
    if row["over_worst"]:
        errors.append(f"{board}: {row['over_worst']} midhaul frames above the worst case {worst:.1f}")
    for name in ("mh_frames", "mh_cuts", "yields", "forced_idle"):
        found = values.get((board, f"uplink.{name}"))
        if found is None:
            errors.append(f"{board}: {name.upper()} was not read")
        else:
            row[name] = found
    late = [values.get((board, f"uplink.mh_late{port}")) for port in range(8)]
    if None in late:
        errors.append(f"{board}: MH_LATE was not read on every port")
    else:
        row["late_counted"] = sum(late)
        if row["late_counted"]:
            errors.append(f"{board}: MH_LATE counts {late}")
    figures["midhaul"][board] = row

    # A drop on a fronthaul or midhaul port is already an error of the run, so only the figures are kept here.
    reasons = ("buffer_full", "disabled") + regmap.QM_DROP_REASONS
    for port in range(8):
        found = {name: values.get((board, f"client{port}.{name}" if name in ("buffer_full", "disabled") else
                                   f"qm{port}.{name}")) for name in reasons}
        if None in found.values():
            errors.append(f"{board}{port}: a drop counter was not read")
            continue
        figures["drops"][f"{board}{port}"] = dict(found, **{"class": classes[port]})
    return errors
