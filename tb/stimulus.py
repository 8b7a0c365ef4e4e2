import copy
import json
import os
import random

import frames
import regmap

BOARDS = ("a", "b")
BYTE_NS = 8.0
FRONTHAUL_KINDS = ("ecpri", "roe")

# Registers that reset and slip events use and that regmap does not name yet
GLOBAL_SCRATCH = regmap.SCRATCH
SOFT_RESET = regmap.RESET_CONTROL
CLOCK_LOSS = 0x0014
LVDS_TX_STATUS = regmap.LVDS_TX + 0x000
LVDS_RX_MARKERS_MISSED = regmap.LVDS_RX + 0x010
LVDS_RX_CHECK_FAILURES = regmap.LVDS_RX + 0x014
LVDS_RX_RETRAINS = regmap.LVDS_RX + 0x020
EXTRA_REGISTERS = {
    "lvds_rx.markers_missed": LVDS_RX_MARKERS_MISSED,
    "lvds_rx.check_failures": LVDS_RX_CHECK_FAILURES,
    "lvds_rx.retrains": LVDS_RX_RETRAINS,
}
EXTRA_REGISTERS["trace.calibration"] = regmap.TRACE + regmap.TRACE_CALIBRATION
EXTRA_REGISTERS["lvds_rx.idles_dropped"] = regmap.LVDS_RX + regmap.LVDS_RX_COUNTERS["idles_dropped"]
EXTRA_REGISTERS.update({name: address for name, address in regmap.midhaul_reads()})
for _port in range(8):
    EXTRA_REGISTERS[f"client{_port}.flushes"] = regmap.client(_port, regmap.CLIENT_COUNTERS["flushes"])
    EXTRA_REGISTERS.setdefault(f"uplink.splits{_port}", regmap.UPLINK + 0x0C0 + 4 * _port)
EXTRA_REGISTERS.setdefault("qm.split_wait", regmap.QM + 0x088)

# Settings of the "registers" entry, with the split wait and the downlink reserve where regmap does not name them
REGISTERS = dict(regmap.NAMED)
REGISTERS.setdefault("qm_split_wait", regmap.QM + 0x088)
REGISTERS.setdefault("fronthaul_reserve", regmap.TRUNK_RX + 0x004)

# The downlink buffer counters are not in regmap yet, so their offsets are taken from the trunk receive table here.
DOWNLINK_ECC_CORRECTED = regmap.TRUNK_RX + 0x120
DOWNLINK_ECC_UNCORRECTABLE = regmap.TRUNK_RX + 0x124
ECC_MEMORIES = ("ingress", "hold", "qm", "downlink", "desc", "link", "ring", "calendar", "cam")

# SOFT_RESET bit of each clock domain; rgmii_rx adds the port number
DOMAIN_BIT = {"core": 0, "rgmii_tx": 1, "rgmii_rx": 2, "trunk_tx": 10, "trunk_rx": 11, "hram": 12, "usb": 13}

DEFAULTS = {
    "seed": 1,
    "link_timeout_us": 10000.0,
    "go_margin_us": 5.0,
    "go_grid_us": 10.0,
    "drain_us": 40.0,
    "trace": False,
    "trace_flush_us": 1100.0,
    "trace_chunk": 256,
    "osc_ppm": {"a": 0.0, "b": 100.0},
    "phy": {"ppm": 100.0, "wander_step": 0.5, "wander_interval_us": 5.0, "skew_ns": 0.0, "restart_gap": 12,
            "start_delay_us": 2.0},
    "cable": {"base_ns": 5.0, "skew_bits": 2.0},
    "usb": {"rx_stall": 0.0, "tx_stall": 0.0},
    "hram": {"tckd_ns": 3.0, "power_up_us": 150.0, "tckd_min_ns": 1.0, "flight_ns": 0.15},
    "classes": {"a": {}, "b": {}},
    "disabled": {"a": [], "b": []},
    "streams": [],
    "events": [],
    "checks": {},
}


def merged(case, variant=None):
    settings = copy.deepcopy(DEFAULTS)
    for key, value in case.items():
        if isinstance(value, dict) and isinstance(settings.get(key), dict) and key not in ("checks",):
            settings[key].update(value)
        else:
            settings[key] = copy.deepcopy(value)
    settings["variant"] = variant
    if variant is not None:
        drop = set(case["pair"][variant].get("without_roles", []))
        settings["streams"] = [dict(stream, skipped=stream.get("role") in drop) for stream in settings["streams"]]
        # checks that hold in one run of a pair only, such as a minimum of split frames
        for key, value in case["pair"][variant].get("checks", {}).items():
            if isinstance(value, dict) and isinstance(settings["checks"].get(key), dict):
                settings["checks"][key] = dict(settings["checks"][key], **value)
            else:
                settings["checks"][key] = copy.deepcopy(value)
    return settings


def port_class(settings, board, port):
    return settings["classes"][board].get(str(port), "backhaul")


def has_midhaul(settings):
    return any(name == "midhaul" for board in BOARDS for name in settings["classes"][board].values()) or \
        any(event.get("class") == "midhaul" for event in settings["events"])


def other(board):
    return "b" if board == "a" else "a"


# FRAMES
class ZeroSource:
    # filler for frames whose IQ samples are all zero
    def getrandbits(self, bits):
        return 0


def lengths(spec, random_source):
    if isinstance(spec, (int, float)):
        return int(spec)
    if spec == "imix":
        return random_source.choice([64, 64, 64, 64, 64, 64, 64, 594, 594, 594, 594, 1518])
    if isinstance(spec, dict):
        return random_source.choice(spec["choice"])
    low, high = spec
    return random_source.randint(int(low), int(high))


def long_share_length(spec, random_source, index):
    # Every n-th frame of a port takes the long length, so its share holds over any count of frames.
    if index % spec["every"] == 0:
        return int(spec["long"])
    low, high = spec["range"]
    return random_source.randint(int(low), int(high))


def destination_port(stream, port, index):
    target = stream.get("to", "mirror")
    if target == "mirror":
        return port
    if isinstance(target, int):
        return target
    return target[index % len(target)]


def expand_stream(settings, number, stream):
    """Frames of one stream as dicts, each with its intended start in ns after the traffic start."""
    random_source = random.Random(settings["seed"] * 1000003 + number * 7919)
    board = stream["board"]
    errors = stream.get("errors", {})
    result = []
    for slot, port in enumerate(stream["ports"]):
        start = 1000.0 * (stream.get("start_us", 0.0) + slot * stream.get("stagger_us", 0.0))
        rate = stream.get("rate", 1.0)
        period = stream.get("period_ns")
        dither = stream.get("dither_ns", [0.0])
        for index in range(stream["count"]):
            spec = stream.get("length", [64, 1522])
            if isinstance(spec, dict) and "every" in spec:
                length = long_share_length(spec, random_source, index)
            else:
                length = lengths(spec, random_source)
            fate = stream.get("fate", "deliver")
            draw = random_source.random()
            for name in ("bad_fcs", "runt", "oversize", "rx_error", "unknown_destination", "wrong_type"):
                probability = errors.get(name, 0.0)
                if draw < probability:
                    fate = name
                    break
                draw -= probability
            if fate == "runt":
                length = random_source.randint(*stream.get("runt_length", (40, 63)))
            elif fate == "oversize":
                length = random_source.randint(1523, 1600)
            kind = stream.get("kind", "ipv4")
            if kind == "fronthaul":
                kind = random_source.choice(FRONTHAUL_KINDS)
            if fate == "wrong_type":
                kind = "ipv4"
            vlan = random_source.randint(1, 4094) if random_source.random() < stream.get("vlan", 0.0) else None
            if period is not None:
                intended = start + index * period + dither[(index + slot) % len(dither)]
            else:
                intended = start
                start += BYTE_NS * (length + 20) / rate
            if "burst" in stream and index % stream["burst"]["frames"] == stream["burst"]["frames"] - 1:
                start += 1000.0 * stream["burst"]["pause_us"]
            result.append({
                "board": board, "port": port, "length": length, "kind": kind, "vlan": vlan,
                "fate": fate, "intended": intended, "stream": number,
                "dest_port": destination_port(stream, port, index), "role": stream.get("role", ""),
                "error_at": random_source.randint(14, min(length, 64) - 5) if fate == "rx_error" else -1,
                "variant_index": index,
            })
    return result


def build_frames(settings):
    generated = []
    for number, stream in enumerate(settings["streams"]):
        if stream.get("skipped"):
            continue
        generated.extend(expand_stream(settings, number, stream))
    per_port = {}
    for frame in generated:
        per_port.setdefault((frame["board"], frame["port"]), []).append(frame)
    for (board, port), port_frames in sorted(per_port.items()):
        port_frames.sort(key=lambda item: (item["intended"], item["stream"], item["variant_index"]))
        # Frames keep one sequence number and content across runs of a pair, so the stream decides them.
        for frame in port_frames:
            random_source = random.Random(content_seed(settings["seed"], frame))
            far = other(board)
            if frame["fate"] == "unknown_destination":
                destination = frames.unknown_mac((frame["stream"] << 16) | frame["variant_index"])
            else:
                destination = frames.mac(BOARDS.index(far), frame["dest_port"], frame["variant_index"] % 2)
            tag = (BOARDS.index(board) << 56) | (port << 48) | (frame["stream"] << 32) | frame["variant_index"]
            filler = ZeroSource() if settings["streams"][frame["stream"]].get("payload") == "zero" else random_source
            data = frames.build(frame["kind"], frame["length"], destination, frames.mac(BOARDS.index(board), port),
                                frame["vlan"], tag, filler)
            if frame["fate"] == "bad_fcs":
                data = frames.corrupt_fcs(data)
            frame["seq"] = (frame["stream"] << 20) | frame["variant_index"]
            frame["data"] = data
            frame["hash"] = frames.fnv1a(data)
            frame["class"] = port_class(settings, board, port)
            if frame["fate"] == "deliver" and frame["class"] == "fronthaul" and frame["kind"] not in FRONTHAUL_KINDS:
                frame["fate"] = "wrong_type"
    return per_port


def content_seed(seed, frame):
    place = BOARDS.index(frame["board"]) * 8 + frame["port"]
    return ((seed * 1000003 + frame["stream"]) * 65537 + place) * 1048573 + frame["variant_index"]


def write_stimulus(path, port_frames):
    with open(path, "w") as handle:
        for frame in port_frames:
            handle.write(f"F {frame['seq']} {frame['intended']:.3f} 12 {frame['error_at']} {frame['length']}\n")
            handle.write(" ".join(f"{byte:02x}" for byte in frame["data"]) + "\n")


# COMMANDS
def configuration(settings, board):
    """Register writes that set one board up: classes, destination table, trace, then enables."""
    writes = []
    registers = settings.get("registers", {}).get(board, {})
    # A larger reserve is refused once a port is fronthaul, so it goes ahead of the class writes.
    order = list(range(8))
    if "fronthaul_reserve" in registers:
        writes.append((REGISTERS["fronthaul_reserve"], registers["fronthaul_reserve"]))
        # Reserves that fill the pool leave no room for another, which makes every other port fail the quiet rule,
        # so the fronthaul ports take their class last.
        order.sort(key=lambda port: port_class(settings, board, port) == "fronthaul")
    for port in order:
        code = regmap.CLASS_CODE[port_class(settings, board, port)]
        writes.append((regmap.client(port, regmap.CLIENT_CLASS), code))
    index = 0
    for port in range(8):
        for alias in range(2):
            writes.extend(regmap.table_writes(index, frames.mac(BOARDS.index(board), port, alias), port))
            index += 1
    for name, value in registers.items():
        if name != "fronthaul_reserve":
            writes.append((REGISTERS[name], value))
    if settings["trace"] or settings.get("trace_capture"):
        writes.append((regmap.TRACE + regmap.TRACE_CONTROL, 1))
    elif settings.get("trace_capture") is False:
        # the same write with capture off, so that configuration takes as long as with capture on
        writes.append((regmap.TRACE + regmap.TRACE_CONTROL, 0))
    for port in range(8):
        if port not in settings["disabled"][board]:
            writes.append((regmap.client(port, regmap.CLIENT_CONTROL), 1))
    return writes


def event_commands(settings, event):
    """(offset after the traffic start in ns, command lines) pairs for one event."""
    at = 1000.0 * event["at_us"]
    kind = event["do"]
    board = event.get("board", "a")
    direction = {"ab": 0, "ba": 1, "both": 2}.get(event.get("dir", "both"))
    link_timeout = 1000.0 * settings["link_timeout_us"]
    if kind == "phy_stop":
        return [(at, [f"phy_stop {board} {event['port']}"]),
                (at + 1000.0 * event["for_us"], [f"phy_start {board} {event['port']}"])]
    if kind == "pull":
        relink = [f"poll {name} {regmap.LVDS_RX + regmap.LVDS_RX_STATUS:04x} 1 1 {link_timeout:.0f} relink_{name}"
                  for name in BOARDS]
        return [(at, [f"pull {direction}"]), (at + 1000.0 * event["for_us"], [f"replace {direction}"] + relink)]
    if kind == "write":
        return [(at, [f"write {board} {event['address']:04x} {event['value']:08x} {event.get('expect', '00')}"])]
    if kind == "class":
        address = regmap.client(event["port"], regmap.CLIENT_CLASS)
        return [(at, [f"write {board} {address:04x} {regmap.CLASS_CODE[event['class']]:08x} "
                      f"{event.get('expect', '00')}"])]
    if kind == "enable":
        address = regmap.client(event["port"], regmap.CLIENT_CONTROL)
        return [(at, [f"write {board} {address:04x} {event['value']:08x} {event.get('expect', '00')}"])]
    if kind == "read":
        return [(at, [f"read {board} {event['address']:04x} {event['name']}"])]
    if kind == "table_churn":
        return table_churn(event, board, at)
    if kind == "raw":
        request = " ".join(f"{byte:02x}" for byte in event["request"])
        answer = " ".join(f"{byte:02x}" for byte in event["answer"])
        return [(at, [f"raw {board} {len(event['request'])} {request} {len(event['answer'])} {answer}"])]
    if kind == "mark":
        return [(at, [f"mark {event['name']}"])]
    if kind == "access":
        address = EXTRA_REGISTERS[event["register"]]
        return [(at, [f"access {board} r {address:04x} x {event.get('status', '00')} {event['name']}"])]
    if kind == "soft_reset":
        return [(at, reset_commands(settings, event, board))]
    if kind == "mh_orphan":
        return [(at + 1000.0 * number * event.get("every_us", 0.0), [f"mh_orphan {board}"])
                for number in range(event.get("count", 1))]
    if kind == "host":
        return [(at, host_commands(event["steps"], board))]
    if kind == "mdio":
        return [(at, mdio_commands(event, board))]
    if kind == "ecc":
        return ecc_commands(event, board, at)
    if kind == "slip":
        return [(at, slip_commands(settings, event, direction))]
    if kind == "marker_fault":
        return [(at, marker_fault_commands(settings, event, direction))]
    if kind == "register_sweep":
        return [(at, register_sweep_commands(event, board))]
    if kind == "sample":
        return sample_commands(event, board, at)
    raise ValueError(f"unknown event {kind}")


# REGISTER SAMPLES
SAMPLED_REGISTERS = {
    "trace_pointer": regmap.TRACE + regmap.TRACE_WRITE_POINTER,
    "trace_dropped": regmap.TRACE + regmap.TRACE_DROPPED,
    "trace_captured": regmap.TRACE + 0x010,
    "trace_status": regmap.TRACE + 0x008,
    "link_status": regmap.LVDS_RX + regmap.LVDS_RX_STATUS,
    "training": regmap.LVDS_RX + 0x004,
}


def sample_commands(event, board, at):
    """Reads of a few registers at a fixed interval, each named with its register and sample number."""
    timed = []
    for number in range(event["count"]):
        when = at + 1000.0 * number * event["every_us"]
        timed.append((when, [f"read {board} {SAMPLED_REGISTERS[name]:04x} {name}_{number}"
                             for name in event["registers"]]))
    return timed


def table_churn(event, board, at):
    """Destination table writes in mid-traffic: the board's own entries written again with the values they hold,
    and spare entries 16 to 31 given addresses that share five bytes with them but that no frame carries."""
    random_source = random.Random(event.get("seed", 1))
    timed = []
    for number in range(event["count"]):
        when = at + 1000.0 * number * event["every_us"]
        if number % 2 == 0:
            index = random_source.randrange(16)
            port, alias = index // 2, index % 2
            writes = regmap.table_writes(index, frames.mac(BOARDS.index(board), port, alias), port)
        else:
            index = 16 + random_source.randrange(16)
            spare = frames.mac(BOARDS.index(board), random_source.randrange(8), 2 + random_source.randrange(6))
            writes = regmap.table_writes(index, spare, random_source.randrange(8), random_source.random() < 0.8)
        timed.append((when, [f"write {board} {address:04x} {value:08x} 00" for address, value in writes]))
    return timed


def link_poll(board, value, limit_ns, name, interval_ns=None):
    command = "poll" if interval_ns is None else "watch"
    line = f"{command} {board} {regmap.LVDS_RX + regmap.LVDS_RX_STATUS:04x} 1 {value} {limit_ns:.0f} {name}"
    return line if interval_ns is None else f"{line} {interval_ns:.0f}"


def reset_commands(settings, event, board):
    """One domain reset through SOFT_RESET, with accesses during it and in its first cycles after."""
    domain = event["domain"]
    bit = DOMAIN_BIT[domain] + (event["port"] if domain == "rgmii_rx" else 0)
    tag = f"{board}_{domain}{event.get('port', '')}"
    far = other(board)
    link_timeout = 1000.0 * settings["link_timeout_us"]
    hold = 1000.0 * event.get("for_us", 20.0)
    lines = [f"mark reset_{tag}_begin"]
    if "first_cycle" in event:
        return lines + first_cycle_commands(settings, event, board, bit, tag)

    # a core reset timed against a midhaul frame on this board's trunk, open or suspended by a data frame
    if "midhaul" in event:
        mode = {"open": 1, "suspended": 2}[event["midhaul"]]
        lines.append(f"mh_reset {board} {mode} {hold:.0f}")
        lines.append(f"reset_edge {board} {bit} 1 20000")
        for address, value in configuration(settings, board):
            lines.append(f"write {board} {address:04x} {value:08x} 00")
        lines.append(f"mark reset_{tag}_end")
        return lines

    # pulsed domains: the request put in during the reset waits and is served after it
    if domain in ("core", "usb"):
        lines.append(f"access {board} w {GLOBAL_SCRATCH:04x} 5ca1ab1e 00 scratch_{tag}")
        lines.append(f"access {board} w {SOFT_RESET:04x} {1 << bit:08x} 00 soft_reset_{tag}")
        lines.append(f"reset_edge {board} {bit} 0 20000")
        scratch = "00000000" if domain == "core" else "5ca1ab1e"
        lines.append(f"access {board} r {GLOBAL_SCRATCH:04x} {scratch} 00 after_{tag}")
        lines.append(f"access {board} r {SOFT_RESET:04x} 00000000 00 released_{tag}")
        if domain == "core":
            for address, value in configuration(settings, board):
                lines.append(f"write {board} {address:04x} {value:08x} 00")
        lines.append(f"mark reset_{tag}_end")
        return lines

    # held domains: the unit behind the domain refuses accesses until release
    unit = {"rgmii_tx": None, "rgmii_rx": regmap.rgmii(event.get("port", 0), regmap.RGMII_COUNTERS["preamble_error"]),
            "trunk_tx": LVDS_TX_STATUS, "trunk_rx": regmap.LVDS_RX + regmap.LVDS_RX_STATUS,
            "hram": regmap.TRACE + regmap.TRACE_CONTROL}[domain]
    pointer = regmap.TRACE + regmap.TRACE_WRITE_POINTER
    if domain == "hram":
        lines.append(f"access {board} r {pointer:04x} x 00 pointer_before_{tag}")
    lines.append(f"access {board} w {SOFT_RESET:04x} {1 << bit:08x} 00 soft_reset_{tag}")
    lines.append(f"reset_edge {board} {bit} 0 20000")
    if unit is not None:
        lines.append(f"access {board} r {unit:04x} x 01 during_{tag}")
    lines.append(f"access {board} r {GLOBAL_SCRATCH:04x} x 00 core_during_{tag}")
    if domain == "trunk_tx":
        # The far receive unit is held in reset while its clock is lost, so its own registers answer with an error.
        lines.append(f"watch {far} {CLOCK_LOSS:04x} 100 100 {hold + 50000.0:.0f} clock_lost_{far} 500")
    lines.append(f"delay {hold:.0f}")
    if unit is not None:
        lines.append(f"release_access {board} 00000000 {unit:04x} {tag}")
    else:
        lines.append(f"access {board} w {SOFT_RESET:04x} 00000000 00 release_{tag}")
    lines.append(f"reset_edge {board} {bit} 1 20000")
    if unit is not None:
        lines.append(f"access {board} r {unit:04x} x 00 after_{tag}")
    if domain == "hram":
        # The ring restarts at record 0 and fills again once the HyperRAM is configured (about 152 us).
        lines.append(f"access {board} r {pointer:04x} 00000000 00 pointer_after_{tag}")
        lines.append("delay 250000")
        lines.append(f"access {board} r {pointer:04x} x 00 pointer_later_{tag}")
    if domain == "trunk_tx":
        lines.append(link_poll(far, 1, link_timeout, f"relink_{far}"))
    elif domain == "trunk_rx":
        lines.append(link_poll(board, 1, link_timeout, f"relink_{board}"))
    lines.append(f"mark reset_{tag}_end")
    return lines


# Crossing FIFO sides whose request the testbench can force in their first cycle, numbered as in fap_tb_top
FORCED_FIFOS = {"rgmii_rx1_wr": 0, "trunk_tx_rd": 1, "trunk_rx_wr": 2, "hram_responses_wr": 3, "usb_command_wr": 4,
                "usb_response_rd": 5, "core_trunk_tx_wr": 6, "core_rgmii_tx0_wr": 7, "core_hram_commands_wr": 8,
                "core_usb_response_wr": 9}

# Register read at the first served edge after each domain's release: address, value and mask
RGMII_STATUS = 0x000
RGMII_PORT_FIELD = 0x70000000


def edge_register(domain, port):
    if domain == "core":
        return GLOBAL_SCRATCH, 0, 0xFFFFFFFF
    if domain == "usb":
        return GLOBAL_SCRATCH, 0x5CA1AB1E, 0xFFFFFFFF
    if domain in ("rgmii_rx", "rgmii_tx"):
        return regmap.rgmii(port, RGMII_STATUS), port << 28, RGMII_PORT_FIELD
    if domain == "trunk_tx":
        return regmap.LVDS_TX + 0x004, 0, 0xFFFFFFFF
    if domain == "trunk_rx":
        return regmap.LVDS_RX + regmap.LVDS_RX_STATUS, 0, 1
    return regmap.TRACE + regmap.TRACE_CONTROL, 1, 1


def first_cycle_commands(settings, event, board, bit, tag):
    """A release timed against a frame word, forced FIFO requests in the first cycle, and an access on the
    first served core edge, each by forcing the domain's SOFT_RESET bit into the clock unit."""
    domain = event["domain"]
    port = event.get("port", 0)
    options = event["first_cycle"]
    hold = 1000.0 * event.get("for_us", 5.0)
    link_timeout = 1000.0 * settings["link_timeout_us"]
    far = other(board)
    relink = {"trunk_tx": far, "trunk_rx": board}.get(domain)
    lines = []
    if domain == "usb":
        lines.append(f"access {board} w {GLOBAL_SCRATCH:04x} 5ca1ab1e 00 scratch_{tag}")
    fifos = [FORCED_FIFOS[name] for name in options.get("fifos", [])]
    for index in fifos:
        lines.append(f"fifo_arm {board} {index}")
    if options.get("word"):
        lines.append(f"word_release {board} {bit} {options.get('word_port', port)} {hold:.0f} word_{tag}")
    else:
        lines.append(f"access {board} w {SOFT_RESET:04x} {1 << bit:08x} 00 soft_reset_{tag}")
        lines.append(f"reset_edge {board} {bit} 0 20000")
        if domain not in ("core", "usb"):
            lines.append(f"delay {hold:.0f}")
            lines.append(f"access {board} w {SOFT_RESET:04x} 00000000 00 release_{tag}")
    lines.append(f"reset_edge {board} {bit} 1 20000")
    # The receive FIFO's write side leaves reset only once training ends.
    if domain == "trunk_rx":
        lines.append(link_poll(relink, 1, link_timeout, f"relink_{relink}"))
    lines.append("delay 3000")
    for index in fifos:
        lines.append(f"fifo_check {board} {index}")
    if options.get("edge_access", True):
        address, value, mask = edge_register(domain, port)
        lines.append(f"edge_access {board} {bit} {address:04x} {value:08x} {mask:08x} 2000 edge_{tag}")
        lines.append(f"reset_edge {board} {bit} 1 20000")
    if relink:
        lines.append(link_poll(relink, 1, link_timeout, f"relink_{relink}"))
    if domain == "core":
        for address, value in configuration(settings, board):
            lines.append(f"write {board} {address:04x} {value:08x} 00")
    lines.append(f"mark reset_{tag}_end")
    return lines


# HOST AND PHY MANAGEMENT
# Identifier of the PHY model, whose revision field is its port number
PHY_ID1 = 0x4641
PHY_ID2 = 0x5070


def host_commands(steps, board):
    """Register accesses with their expected status and data, raw byte exchanges and delays, in order."""
    lines = []
    for step in steps:
        if "read" in step:
            expect = step.get("expect", "x")
            expect = expect if expect == "x" else f"{int(expect, 0):08x}"
            lines.append(f"access {board} r {int(step['read'], 0):04x} {expect} {step.get('status', '00')} "
                         f"{step['name']}")
        elif "write" in step:
            lines.append(f"access {board} w {int(step['write'], 0):04x} {int(step['value'], 0):08x} "
                         f"{step.get('status', '00')} {step['name']}")
        elif "raw" in step:
            request = " ".join(f"{byte:02x}" for byte in step["raw"])
            answer = " ".join(f"{byte:02x}" for byte in step.get("answer", []))
            lines.append(f"raw {board} {len(step['raw'])} {request} {len(step.get('answer', []))} {answer}")
        elif "delay_us" in step:
            lines.append(f"delay {1000.0 * step['delay_us']:.0f}")
        else:
            raise ValueError(f"unknown host step {step}")
    return lines


def mdio_commands(event, board):
    """MDIO frames through the COMMAND and RESULT registers, each result checked."""
    command = regmap.MDIO + regmap.MDIO_COMMAND
    result = regmap.MDIO + regmap.MDIO_RESULT
    frames_wanted = list(event.get("frames", []))
    if event.get("ids"):
        for port in range(8):
            frames_wanted += [{"port": port, "register": 2, "expect": PHY_ID1},
                              {"port": port, "register": 3, "expect": PHY_ID2 | port}]
    lines = []
    for number, step in enumerate(frames_wanted):
        phy = step["phy"] if "phy" in step else regmap.phy_address(step["port"])
        tag = f"mdio_{board}_{event.get('name', 'frame')}{number}"
        if "write" in step:
            value = regmap.mdio_command(phy, step["register"], step["write"])
            lines.append(f"access {board} w {command:04x} {value:08x} 00 {tag}_command")
            lines.append(f"access {board} r {result:04x} x 00 {tag}_done")
        else:
            value = regmap.mdio_command(phy, step["register"])
            expected = step["expect"] | (0x10000 if step.get("no_answer") else 0)
            lines.append(f"access {board} w {command:04x} {value:08x} 00 {tag}_command")
            lines.append(f"access {board} r {result:04x} {expected:08x} 00 {tag}_result")
    return lines


# ECC INJECTION
def ecc_registers(memory, port=None):
    """Injection register, corrected and uncorrectable counter of one ECC memory."""
    if memory == "ingress":
        return (regmap.client(port, regmap.CLIENT_ECC_INJECT),
                regmap.UPLINK + regmap.UPLINK_READ_CORRECTED + 8 * port,
                regmap.UPLINK + regmap.UPLINK_READ_UNCORRECTABLE + 8 * port)
    if memory == "hold":
        return (regmap.UPLINK + regmap.UPLINK_HOLD_INJECT, regmap.UPLINK + regmap.UPLINK_HOLD_CORRECTED,
                regmap.UPLINK + regmap.UPLINK_HOLD_UNCORRECTABLE)
    if memory == "qm":
        return regmap.QM + regmap.QM_ECC_INJECT, regmap.QM + regmap.QM_CORRECTED, regmap.QM + regmap.QM_UNCORRECTABLE
    if memory == "downlink":
        return regmap.TRUNK_RX + regmap.TRUNK_RX_ECC_INJECT, DOWNLINK_ECC_CORRECTED, DOWNLINK_ECC_UNCORRECTABLE
    if memory == "desc":
        return (regmap.client(port, regmap.CLIENT_DESC_INJECT), regmap.client(port, regmap.CLIENT_DESC_CORRECTED),
                regmap.client(port, regmap.CLIENT_DESC_UNCORRECTABLE))
    if memory == "link":
        return regmap.QM + regmap.QM_LINK_INJECT, regmap.QM + regmap.QM_LINK_CORRECTED, \
            regmap.QM + regmap.QM_LINK_UNCORRECTABLE
    if memory == "ring":
        return regmap.QM + regmap.QM_RING_INJECT, regmap.QM + regmap.QM_RING_CORRECTED, \
            regmap.QM + regmap.QM_RING_UNCORRECTABLE
    if memory == "calendar":
        return (regmap.UPLINK + regmap.UPLINK_CAL_INJECT, regmap.UPLINK + regmap.UPLINK_CAL_CORRECTED,
                regmap.UPLINK + regmap.UPLINK_CAL_UNCORRECTABLE)
    if memory == "cam":
        # the CAM has no correction: a failed lookup counts as uncorrectable and its repair as corrected
        return (regmap.TRUNK_RX + regmap.TRUNK_RX_TABLE_INJECT, regmap.TRUNK_RX + regmap.TRUNK_RX_TABLE_REPAIR,
                regmap.TRUNK_RX + regmap.TRUNK_RX_TABLE_CHECK)
    raise ValueError(f"unknown ECC memory {memory}")


def ecc_memory_name(memory, port=None):
    return f"{memory}{port}" if memory in ("ingress", "desc") else memory


def ecc_value(event):
    """Injection register value of an ecc event."""
    return regmap.ecc_inject(*event["flips"], position=event.get("position", 0),
                             select=int(event.get("copy") == "chase"))


def ecc_counter_reads():
    reads = []
    for memory in ECC_MEMORIES:
        for port in (range(8) if memory in ("ingress", "desc") else [None]):
            _, corrected, uncorrectable = ecc_registers(memory, port)
            name = ecc_memory_name(memory, port)
            reads += [(f"ecc.{name}.corrected", corrected), (f"ecc.{name}.uncorrectable", uncorrectable)]
    return reads


def ecc_commands(event, board, at):
    """Counters before, the arming write and its read-back, then the register and counters once the frame is out."""
    tag = f"ecc_{event['name']}"
    inject, corrected, uncorrectable = ecc_registers(event["memory"], event.get("port"))
    value = ecc_value(event)
    arm = [f"access {board} r {corrected:04x} x 00 {tag}_corrected_before",
           f"access {board} r {uncorrectable:04x} x 00 {tag}_uncorrectable_before",
           f"access {board} w {inject:04x} {value:08x} 00 {tag}_arm",
           f"access {board} r {inject:04x} {value:08x} 00 {tag}_armed"]
    if event.get("disarm"):
        arm += [f"access {board} w {inject:04x} 00000000 00 {tag}_disarm",
                f"access {board} r {inject:04x} 00000000 00 {tag}_disarmed"]
    check = [f"access {board} r {inject:04x} x 00 {tag}_fired",
             f"access {board} r {corrected:04x} x 00 {tag}_corrected_after",
             f"access {board} r {uncorrectable:04x} x 00 {tag}_uncorrectable_after"]
    return [(at, arm), (at + 1000.0 * event["check_after_us"], check)]


def slip_commands(settings, event, direction):
    """One lane moved by whole bit times on a running link, and the receiver's recovery."""
    receiver = "b" if direction == 0 else "a"
    tag = f"{receiver}_{event['lane']}"
    lines = [f"access {receiver} w {LVDS_RX_MARKERS_MISSED:04x} 00000000 00 clear_missed_{tag}",
             f"access {receiver} w {LVDS_RX_CHECK_FAILURES:04x} 00000000 00 clear_failures_{tag}",
             f"access {receiver} w {LVDS_RX_RETRAINS:04x} 00000000 00 clear_retrains_{tag}",
             f"slip {direction} {event['lane']} {event.get('bits', 1)}",
             link_poll(receiver, 0, 1000.0 * event.get("down_limit_us", 100.0), f"slipdown_{tag}", 200.0),
             link_poll(receiver, 1, 1000.0 * settings["link_timeout_us"], f"sliplink_{tag}"),
             f"access {receiver} r {LVDS_RX_CHECK_FAILURES:04x} x 00 failures_{tag}",
             f"access {receiver} r {LVDS_RX_MARKERS_MISSED:04x} x 00 missed_{tag}",
             f"access {receiver} r {LVDS_RX_RETRAINS:04x} x 00 retrains_{tag}"]
    return lines


def marker_fault_commands(settings, event, direction):
    """One lane's markers corrupted for some periods on a running link, and the receiver's recovery."""
    receiver = "b" if direction == 0 else "a"
    tag = f"{receiver}_{event['lane']}"
    return [f"access {receiver} w {LVDS_RX_MARKERS_MISSED:04x} 00000000 00 clear_mmissed_{tag}",
            f"access {receiver} w {LVDS_RX_CHECK_FAILURES:04x} 00000000 00 clear_mfailures_{tag}",
            f"access {receiver} w {LVDS_RX_RETRAINS:04x} 00000000 00 clear_mretrains_{tag}",
            f"marker_fault {direction} {event['lane']} {event['periods']}",
            link_poll(receiver, 0, 1000.0 * event.get("down_limit_us", 100.0), f"mfaultdown_{tag}", 200.0),
            link_poll(receiver, 1, 1000.0 * settings["link_timeout_us"], f"mfaultlink_{tag}"),
            f"access {receiver} r {LVDS_RX_CHECK_FAILURES:04x} x 00 mfailures_{tag}",
            f"access {receiver} r {LVDS_RX_MARKERS_MISSED:04x} x 00 mmissed_{tag}",
            f"access {receiver} r {LVDS_RX_RETRAINS:04x} x 00 mretrains_{tag}"]


# REGISTER SWEEP
# Each register as (offset, name, kind, value). Kinds: ro is read and refused on write, keep is read only, rw is
# read, written with the value after its name and restored, clear is written to clear and read back as 0, volatile
# is cleared the same way but may count again at once. A value of None accepts anything on the read.
SWEEP_UNITS = {
    "global": (0x0000, [
        (0x000, "id", "ro", 0x46415031), (0x004, "scratch", "rw", (0, 0x5CA1AB1E)),
        (0x008, "soft_reset", "keep", 0), (0x00C, "pll_status", "ro", 3), (0x010, "domain_reset", "ro", 0),
        (0x014, "clock_loss", "ro", 0), (0x018, "access_timeout", "rw", (0x400, 0x7FF)),
        (0x01C, "late_answers", "clear", 0), (0x020, "host_timeouts", "clear", 0)]
        + [(0x040 + 4 * m, f"loss_count{m}", "clear", None) for m in range(10)]
        + [(0x080 + 4 * m, f"measured{m}", "ro", None) for m in range(10)],
        [0x024, 0x068, 0x0A8, 0x0C0]),
    "client": (0x1000, [
        (0x000, "control", "keep", 1), (0x004, "class", "refused", 2), (0x008, "status", "ro", None),
        (0x00C, "ecc_inject", "rw", (0, 0x0))]
        + [(offset, f"counter{offset:03x}", "clear", 0) for offset in range(0x010, 0x04C, 4)]
        + [(0x04C, "desc_inject", "rw", (0, 0x0))],
        [0x050, 0x0FC]),
    "uplink": (0x2000, [
        (0x000, "parameters", "ro", 0x00280234), (0x004, "calendar", "ro", None), (0x008, "last_commit", "ro", None),
        (0x00C, "gap", "ro", None), (0x010, "fh_frames", "clear", 0), (0x014, "bh_frames", "clear", 0),
        (0x018, "no_fit", "volatile", None), (0x01C, "idle_words", "volatile", None), (0x020, "stomped", "clear", 0),
        (0x024, "hold_corrected", "clear", 0), (0x028, "hold_uncorrectable", "clear", 0),
        (0x02C, "calendar_overflow", "clear", 0), (0x030, "hold_inject", "rw", (0, 0x0)),
        (0x034, "cal_inject", "rw", (0, 0x0)), (0x038, "cal_corrected", "clear", 0),
        (0x03C, "cal_uncorrectable", "clear", 0)]
        + [(0x040 + 4 * index, f"read{index}", "clear", 0) for index in range(16)]
        + [(0x080, "midhaul_bound", "rw", (0x762, 0x555)), (0x090, "mh_frames", "clear", 0),
           (0x094, "mh_cuts", "clear", 0), (0x098, "yields", "clear", 0), (0x09C, "forced_idle", "clear", 0)]
        + [(0x0A0 + 4 * port, f"mh_late{port}", "clear", 0) for port in range(8)]
        + [(0x0C0 + 4 * port, f"splits{port}", "volatile", None) for port in range(8)],
        [0x084, 0x0E0, 0xFFC]),
    "qm": (0x3000, [
        (0x000, "status", "ro", None), (0x004, "free_words", "ro", None), (0x008, "age_limit", "rw", (0x9897, 0x1234)),
        (0x00C, "ecc_inject", "rw", (0, 0x0))]
        + [(0x010 + 4 * q, f"cap{q}", "rw", (0x300, 0x155)) for q in range(8)]
        + [(0x030 + 4 * q, f"queue{q}", "ro", None) for q in range(8)]
        + [(offset, f"counter{offset:03x}", "clear", 0) for offset in range(0x050, 0x070, 4)]
        + [(0x070, "link_inject", "rw", (0, 0x0)), (0x074, "ring_inject", "rw", (0, 0x0))]
        + [(0x078, "midhaul_reserve", "rw", (0x200, 0x155)), (0x07C, "midhaul_age_limit", "rw", (0x9897, 0x1234)),
           (0x080, "midhaul_yield", "rw", (0x80, 0x55)), (0x084, "midhaul_status", "ro", None),
           (0x088, "backhaul_split_wait", "rw", (0x80, 0x55))]
        + [(0x100 + 0x10 * port + 4 * reason, f"drop{port}_{reason}", "clear", 0)
           for port in range(8) for reason in range(4)],
        [0x08C, 0x0FC, 0x180]),
    "trunk_rx": (0x4000, [
        (0x000, "pool_status", "ro", None), (0x004, "fronthaul_reserve", "keep", 12),
        (0x008, "midhaul_guard", "rw", (12, 5)),
        (0x010, "dest_address_high", "keep", None), (0x014, "dest_address_low", "keep", None),
        (0x018, "dest_port", "keep", None), (0x01C, "dest_command", "keep", None),
        (0x020, "ecc_inject", "rw", (0, 0x0)), (0x024, "table_inject", "rw", (0, 0x0))]
        + [(0x040 + 4 * port, f"backhaul_cap{port}", "rw", (512, 300)) for port in range(8)]
        + [(0x060 + 4 * port, f"port_pages{port}", "ro", None) for port in range(8)]
        + [(0x080 + 4 * port, f"port_queued{port}", "ro", None) for port in range(8)]
        + [(offset, f"counter{offset:03x}", "clear", 0) for offset in range(0x100, 0x13C, 4)]
        + [(0x200 + 16 * port + 4 * index, f"tx{port}_{index}", "clear", 0) for port in range(8) for index in range(3)],
        [0x028, 0x0A0, 0x13C, 0x20C, 0x280]),
    "lvds_tx": (0x5000, [
        (0x000, "status", "ro", 1), (0x004, "control", "keep", 0), (0x008, "words_lost", "clear", 0)],
        [0x00C, 0x100]),
    "lvds_rx": (0x6000, [
        (0x000, "status", "ro", 3), (0x004, "training", "ro", None), (0x008, "control", "keep", 0)]
        + [(0x010 + 4 * index, f"counter{index}", "volatile", None) for index in range(5)]
        + [(0x040 + 4 * lane, f"lane{lane}", "ro", None) for lane in range(18)],
        [0x00C, 0x024, 0x088, 0x100]),
    "trace": (0x7000, [
        (0x000, "control", "keep", 0), (0x004, "write_pointer", "ro", None), (0x008, "status", "ro", None),
        (0x00C, "dropped", "clear", 0), (0x010, "captured", "clear", 0), (0x014, "read_faults", "clear", 0),
        (0x018, "calibration", "keep", None)],
        [0x01C, 0x0FC]),
    "rgmii": (0x8000, [(0x000, "status", "ro", None), (0x004, "rx_delay", "keep", 0x00000D0D)]
              + [(offset, f"counter{offset:03x}", "clear", 0) for offset in range(0x010, 0x030, 4)],
              [0x008, 0x030]),
    "mdio": (0x9000, [(0x000, "command", "keep", 0), (0x004, "result", "ro", 0), (0x008, "status", "ro", 0)],
             [0x00C]),
}
# Addresses that no unit answers: unaligned, past the eighth client port and RGMII bridge, and above the MDIO master
SWEEP_UNMAPPED = [0x0002, 0x1001, 0x1800, 0x8800, 0xA000, 0xF000]


def table_readback(board, base):
    # Entries 0 and 15 hold the board's own addresses of ports 0 and 7 after configuration.
    lines = []
    for index in (0, 15):
        port, alias = index // 2, index % 2
        address = frames.mac(BOARDS.index(board), port, alias)
        expected = [(regmap.DEST_ADDRESS_HIGH, int.from_bytes(address[0:2], "big")),
                    (regmap.DEST_ADDRESS_LOW, int.from_bytes(address[2:6], "big")),
                    (regmap.DEST_PORT, (1 << 8) | port), (regmap.DEST_COMMAND, index)]
        command = base + regmap.DEST_COMMAND
        lines.append(f"access {board} w {command:04x} {index:08x} 00 sweep_{board}_entry{index}_load")
        lines += [f"access {board} r {base + offset:04x} {value:08x} 00 sweep_{board}_entry{index}_{offset:03x}"
                  for offset, value in expected]
    return lines


def register_sweep_commands(event, board):
    """Every register of the listed units: read status and value, refused writes, clears and read-back."""
    lines = []
    for unit in event.get("units", list(SWEEP_UNITS)):
        base, registers, unknown = SWEEP_UNITS[unit]
        copies = event.get("ports", [0]) if unit in ("client", "rgmii") else [None]
        for copy in copies:
            start = base + (0x100 * copy if copy is not None else 0)
            prefix = f"sweep_{board}_{unit}{'' if copy is None else copy}"
            for offset, name, kind, value in registers:
                address = start + offset
                label = f"{prefix}_{name}"
                if kind == "rw":
                    value, probe = value
                    lines += [f"access {board} r {address:04x} {value:08x} 00 {label}",
                              f"access {board} w {address:04x} {probe:08x} 00 {label}_write",
                              f"access {board} r {address:04x} {probe:08x} 00 {label}_readback",
                              f"access {board} w {address:04x} {value:08x} 00 {label}_restore"]
                    continue
                expect = "x" if value is None else f"{value:08x}"
                lines.append(f"access {board} r {address:04x} {expect} 00 {label}")
                if kind == "ro":
                    lines.append(f"access {board} w {address:04x} 00000000 01 {label}_refused")
                elif kind == "refused":
                    lines.append(f"access {board} w {address:04x} {value:08x} 01 {label}_refused")
                elif kind in ("clear", "volatile"):
                    lines += [f"access {board} w {address:04x} 00000000 00 {label}_clear",
                              f"access {board} r {address:04x} {'x' if kind == 'volatile' else '00000000'} 00 "
                              f"{label}_cleared"]
            for offset in unknown:
                lines += [f"access {board} r {start + offset:04x} x 01 {prefix}_unknown{offset:03x}",
                          f"access {board} w {start + offset:04x} 00000000 01 {prefix}_unknown{offset:03x}_write"]
            if unit == "trunk_rx":
                lines += table_readback(board, start)
    for address in event.get("unmapped", SWEEP_UNMAPPED):
        lines += [f"access {board} r {address:04x} x 01 sweep_{board}_unmapped{address:04x}",
                  f"access {board} w {address:04x} 00000000 01 sweep_{board}_unmapped{address:04x}_write"]
    return lines


def commands(settings, run_dir, per_port):
    lines = []
    for board in BOARDS:
        lines.append(f"osc {board} {settings['osc_ppm'][board]}")
    phy = settings["phy"]
    random_source = random.Random(settings["seed"] * 31 + 5)
    for board in BOARDS:
        for port in range(8):
            ppm = phy["ppm"]
            if not isinstance(ppm, (int, float)):
                ppm = ppm[board][port]
            elif phy.get("spread", True):
                ppm = random_source.uniform(-ppm, ppm)
            seed = random_source.getrandbits(63) | 1
            lines.append(f"phy {board} {port} {seed} {ppm:.3f} {phy['wander_step']} "
                         f"{1000.0 * phy['wander_interval_us']:.1f} {phy['skew_ns']} "
                         f"{1000.0 * phy['start_delay_us']:.1f} {phy['restart_gap']}")
            if (board, port) in per_port:
                lines.append(f"stim {board} {port} {os.path.join(run_dir, f'stim_{board}{port}.txt')}")
    cable = settings["cable"]
    for direction in (0, 1):
        spread = cable["skew_bits"]
        low = random_source.uniform(-spread, 0.0) if spread > 0 else 0.0
        for lane in range(19):
            skew = 0.0 if lane == 18 else low + random_source.uniform(0.0, spread)
            if "lanes" in cable:
                skew = cable["lanes"][lane]
            lines.append(f"lane {direction} {lane} {cable['base_ns']} {skew:.4f}")
    for board in BOARDS:
        usb = settings["usb"]
        lines.append(f"usb {board} {random_source.getrandbits(63) | 1} {usb['rx_stall']} {usb['tx_stall']} "
                     f"{30.0 if board == 'a' else -40.0}")
        # a case may set the HyperRAM of one board apart, for instance its flight time to move the read round trip
        hram = {key: value for key, value in settings["hram"].items() if key not in BOARDS}
        hram.update(settings["hram"].get(board, {}))
        lines.append(f"hram {board} {hram['tckd_ns']} {1000.0 * hram['power_up_us']:.1f} {hram['tckd_min_ns']} "
                     f"{hram['flight_ns']}")
    lines.append("start")

    # power-up and configuration
    lines += ["pin a 0", "pin b 0", "delay 1000", "pin a 1", "pin b 1"]
    for board in BOARDS:
        lines.append(f"poll {board} {regmap.ID:04x} 0 0 1000000 core_{board}")
    lines.append("mark configure")
    for board in BOARDS:
        for address, value in configuration(settings, board):
            lines.append(f"write {board} {address:04x} {value:08x} 00")
    for board in BOARDS:
        lines.append(f"poll {board} {regmap.LVDS_RX + regmap.LVDS_RX_STATUS:04x} 1 1 "
                     f"{1000.0 * settings['link_timeout_us']:.0f} link_{board}")
    if settings["trace"] or settings.get("wait_hram_ready"):
        # records offered before the HyperRAM is calibrated are counted as lost, so a readout case waits for it, and
        # so does a capture-only case that counts every record
        for board in BOARDS:
            lines.append(f"poll {board} {regmap.TRACE + regmap.TRACE_STATUS:04x} 2 2 1000000 hram_ready_{board}")
    lines.append(f"go_auto {1000.0 * settings['go_margin_us']:.0f} {1000.0 * settings['go_grid_us']:.0f}")

    # domains held in reset on both boards from just before the traffic start until the counters are read
    held = sum(1 << DOMAIN_BIT[domain] for domain in settings.get("held_resets", []))
    if held:
        lines.append(f"at_go {-1000.0 * settings['go_margin_us'] + 1000.0:.1f}")
        for board in BOARDS:
            lines.append(f"write {board} {SOFT_RESET:04x} {held:08x} 00")

    # events in time order
    timed = []
    for event in settings["events"]:
        timed.extend(event_commands(settings, event))
    timed.sort(key=lambda item: item[0])
    for offset, event_lines in timed:
        lines.append(f"at_go {offset:.1f}")
        lines.extend(event_lines)

    # drain, counters and trace: after the last frame is sent, or after the last event where that ran longer. An
    # event that starts late still fails its own at_go.
    last = max([frame["intended"] for port_frames in per_port.values() for frame in port_frames] + [0.0])
    if per_port:
        lines.append(f"after_go {last:.1f}")
    lines.append(f"quiet {1000.0 * settings['drain_us']:.0f} {1000.0 * (settings['drain_us'] + 2000.0):.0f}")
    if settings["trace"]:
        lines.append(f"delay {1000.0 * settings['trace_flush_us']:.0f}")
    if held:
        for board in BOARDS:
            lines.append(f"write {board} {SOFT_RESET:04x} 00000000 00")
            for domain in settings["held_resets"]:
                lines.append(f"reset_edge {board} {DOMAIN_BIT[domain]} 1 20000")
        lines.append("delay 2000")
    standard = regmap.counter_reads()
    for board in BOARDS:
        for name, address in standard:
            lines.append(f"read {board} {address:04x} {name}")
    if any(event["do"] == "ecc" for event in settings["events"]):
        for board in BOARDS:
            for name, address in ecc_counter_reads():
                lines.append(f"read {board} {address:04x} {name}")
    known = {name for name, _ in standard}
    if has_midhaul(settings):
        for board in BOARDS:
            for name, address in regmap.midhaul_reads():
                lines.append(f"read {board} {address:04x} {name}")
        known |= {name for name, _ in regmap.midhaul_reads()}
    for key in settings["checks"].get("values", {}):
        board, name = key.split(".", 1)
        if name not in known and name in EXTRA_REGISTERS:
            lines.append(f"read {board} {EXTRA_REGISTERS[name]:04x} {name}")
    if settings["trace"] and settings.get("trace_ring_log2") is not None:
        # a ring that can wrap is read whole from its oldest record, and CAPTURED accounts for what it lost
        for board in BOARDS:
            lines.append(f"read {board} {regmap.TRACE + 0x010:04x} trace.captured")
        for board in BOARDS:
            lines.append(f"trace_ring {board} {regmap.TRACE + regmap.TRACE_WRITE_POINTER:04x} "
                         f"{regmap.TRACE + regmap.TRACE_STATUS:04x} {settings['trace_chunk']}")
    elif settings["trace"]:
        for board in BOARDS:
            lines.append(f"trace {board} {regmap.TRACE + regmap.TRACE_WRITE_POINTER:04x} {settings['trace_chunk']}")
    lines.append("finish")
    return lines, last


def time_limit_ns(settings, last):
    extra = settings["trace_flush_us"] + 2000.0 if settings["trace"] else 0.0
    relinks = sum(1 for event in settings["events"] if event["do"] in ("pull", "slip", "marker_fault") or
                  event.get("domain") in ("trunk_tx", "trunk_rx"))
    return 1000.0 * (2 * settings["link_timeout_us"] * (1 + relinks) + last / 1000.0 + settings["drain_us"] +
                     2000.0 + extra + 500.0)


def prepare(case, run_dir, variant=None):
    """Write the command file, the stimulus files and the manifest of one run. Returns the time limit in ns."""
    settings = merged(case, variant)
    os.makedirs(run_dir, exist_ok=True)
    per_port = build_frames(settings)
    for (board, port), port_frames in per_port.items():
        write_stimulus(os.path.join(run_dir, f"stim_{board}{port}.txt"), port_frames)
    lines, last = commands(settings, run_dir, per_port)
    with open(os.path.join(run_dir, "commands.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # The scoreboard needs the bytes of each injection's frame to predict the word an uncorrectable read passes on.
    targets = {event["target"] for event in settings["events"] if event["do"] == "ecc"}
    manifest = {
        "name": case["name"], "variant": variant, "settings": {k: v for k, v in settings.items() if k != "streams"},
        "streams": settings["streams"],
        "frames": [dict({key: value for key, value in frame.items() if key != "data"},
                        **({"data": frame["data"].hex()} if frame["role"] in targets else {}))
                   for port_frames in per_port.values() for frame in port_frames],
    }
    with open(os.path.join(run_dir, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    return time_limit_ns(settings, last)
