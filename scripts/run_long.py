#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time
import types

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import regmap      # noqa: E402
import run_tb      # noqa: E402
import scoreboard  # noqa: E402
import stimulus    # noqa: E402

BUILD = run_tb.BUILD
CASES = ["long_min64", "long_max1522", "long_trunk65", "long_train", "long_midhaul", "long_split"]

# WALL-CLOCK LIMITS
# A run is stopped when its simulated time has not moved for STALL_S, or when its finish, projected from its own
# rate since the start, lies beyond TOTAL_S. The projection waits PROJECT_AFTER_S, so the fast configuration phase
# and a short burst of load do not decide it. The cable model writes the simulated time every 10 us.
STALL_S = 900.0
TOTAL_S = 12.0 * 3600
PROJECT_AFTER_S = 1800.0
POLL_S = 10.0

def variant_dir(marker_blocks):
    return os.path.join(BUILD, f"m{marker_blocks}")


def binary_path(marker_blocks):
    return os.path.join(variant_dir(marker_blocks), "obj", "fap_tb")


# PROFILE-GUIDED BUILD
# gcc compiles the model with counters, a short run of the case that the build serves fills them, and the model is
# compiled again with them. With the Verilator runtime at -O3 as well, the long runs simulate about 1.6 times as
# fast for some ten minutes more build time (runs/34). The CI build stays as it is.
TRAINING = {128: "long_min64", 1024: "long_train"}
TRAIN_LENGTH_MS = 0.1
TRAIN_NS = 300000.0
PROFILE_GENERATE = ["-CFLAGS", "-fprofile-generate", "-LDFLAGS", "-fprofile-generate"]
PROFILE_USE = ["-CFLAGS", "-fprofile-use", "-CFLAGS", "-fprofile-partial-training", "-LDFLAGS", "-fprofile-use"]


def train(binary, marker_blocks):
    """Run the counting build on the start of its case. Returns an error text, or None."""
    name = TRAINING.get(marker_blocks, TRAINING[128])
    with open(os.path.join(run_tb.CASES, f"{name}.json")) as handle:
        case = shortened(json.load(handle), TRAIN_LENGTH_MS)
    run_dir = os.path.join(variant_dir(marker_blocks), "train")
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    stimulus.prepare(case, run_dir)
    command = [binary, f"+commands={os.path.join(run_dir, 'commands.txt')}",
               f"+log={os.path.join(run_dir, 'run.log')}", f"+timeout_ns={TRAIN_NS:.0f}"]
    with open(os.path.join(run_dir, "simulator.log"), "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            return f"the training run of {name} took more than an hour"
    counters = glob.glob(os.path.join(os.path.dirname(binary), "*.gcda"))
    if not counters:
        return f"the training run of {name} left no profile, see {run_dir}/simulator.log"
    print(f"marker {marker_blocks}: profile of {TRAIN_NS / 1000.0:g} us of {name} in {len(counters)} files")
    return None


def build(marker_blocks, jobs):
    flags = [flag for flag in run_tb.VERILATOR if not flag.startswith("+define+FAP_LVDS_SIM_MARKER_BLOCKS")]
    flags = [flag for flag in flags if flag != "--coverage-line"]
    if marker_blocks != 1024:
        flags.append(f"+define+FAP_LVDS_SIM_MARKER_BLOCKS={marker_blocks}")
    flags += ["-MAKEFLAGS", "OPT_GLOBAL=-O3"]
    run_tb.BUILD = variant_dir(marker_blocks)
    objects = os.path.join(run_tb.BUILD, "obj")
    started = time.time()
    source = commit()
    for path in (objects, os.path.join(run_tb.BUILD, "commit.txt")):
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)

    # counting build and its run
    run_tb.VERILATOR = flags + PROFILE_GENERATE
    binary = run_tb.build_top(None, jobs)
    problem = "the counting build failed" if binary is None else train(binary, marker_blocks)
    if binary is not None:
        os.replace(run_tb.build_log(False), os.path.join(run_tb.BUILD, "build_counting.log"))

    # final build from the same C++ with the counts; only the counts stay from the first build
    if problem is None:
        for name in os.listdir(objects):
            if not name.endswith(".gcda") and (name.endswith((".o", ".a", ".gch")) or name == "fap_tb"):
                os.remove(os.path.join(objects, name))
        run_tb.VERILATOR = flags + PROFILE_USE
        binary = run_tb.build_top(None, jobs)
        if binary is None:
            problem = "the build with the profile failed"
    if problem is None:
        with open(os.path.join(run_tb.BUILD, "commit.txt"), "w") as handle:
            handle.write(source + "\n")
    elif binary is not None and os.path.exists(binary):
        os.remove(binary)
    log = run_tb.build_log(False)
    if not os.path.exists(log):
        log = os.path.join(run_tb.BUILD, "build_counting.log")
    print(f"marker {marker_blocks}: {problem or 'built'} in {time.time() - started:.0f} s, log {log}")
    return problem is None


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           cwd=ROOT)
    name = head.stdout.strip() or "unknown"
    return name + ("+dirty" if dirty.stdout.strip() else "")


def build_commit(marker_blocks):
    try:
        with open(os.path.join(variant_dir(marker_blocks), "commit.txt")) as handle:
            return handle.read().strip()
    except OSError:
        return "unknown"


def write_figures(path, case, plan, marker_blocks, wall, errors, figures, finish, scripts):
    lines = [f"CASE {case}", f"COMMIT {build_commit(marker_blocks)}", f"SCRIPTS {scripts}", f"MARKER {marker_blocks}",
             f"WALL_S {wall:.0f}"]
    if "length_ms" in plan:
        lines.append(f"LENGTH_MS {plan['length_ms']:g}")
    if finish is not None:
        lines.append(f"SIM_MS {finish / 1.0e6:.3f}")
    for key, row in sorted(figures["ports"].items()):
        for where in ("offered", "core", "delivered"):
            found = row.get(where)
            if found:
                lines.append(f"PORT {key} {where} frames {found['frames']} span_ms {found['span_ms']} "
                             f"frames_per_ms {found['frames_per_ms']:.3f} bytes_per_ms {found['bytes_per_ms']:.1f}"
                             + (f" line_frames_per_ms {row['line_frames_per_ms']:.3f}" if "line_frames_per_ms" in row
                                else "") + (f" rate {row['rate']:g}" if "rate" in row else ""))
    for board, row in sorted(figures["trunk"].items()):
        line = (f"TRUNK {board} frames {row['frames']} span_ms {row['span_ms']} frames_per_ms "
                f"{row['frames_per_ms']:.2f} bytes_per_ms {row['bytes_per_ms']:.1f} load {row['load']:.5f}")
        if "expected_load" in row:
            line += f" expected_load {row['expected_load']:.5f} line_frames_per_ms {row['line_frames_per_ms']:.2f}"
        lines.append(line)
    for board, row in sorted(figures["delay"].items()):
        lines.append(f"DELAY {board} frames {row['frames']} min {row['min']} max {row['max']} hold_min "
                     f"{row['hold_min']} hold_max {row['hold_max']} bound {row['bound']}")
    for board, row in sorted(figures["midhaul"].items()):
        counted = " ".join(f"{name} {row[name]}" for name in ("mh_frames", "mh_cuts", "yields", "forced_idle",
                                                               "late_counted") if name in row)
        lines.append(f"MIDHAUL {board} frames {row['frames']} sent {row['sent']} min {row['min']} max {row['max']} "
                     f"late {row['late']} over_worst {row['over_worst']} bound {row['bound']} target "
                     f"{row['target']} worst {row['worst']} {counted}".rstrip())
    for key, row in sorted(figures["drops"].items()):
        counts = " ".join(f"{name} {value}" for name, value in row.items() if name != "class")
        lines.append(f"DROPS {key} class {row['class']} {counts}")
    for board, row in sorted(figures.get("load", {}).items()):
        lines.append(f"LOAD {board} " + " ".join(f"{name} {value:.5f}" for name, value in row.items()))
    for board, row in sorted(figures.get("split", {}).items()):
        lines.append(f"SPLIT {board} " + " ".join(f"{name} {value}" for name, value in row.items()))
    for board, row in sorted(figures.get("backhaul", {}).items()):
        lines.append(f"BACKHAUL {board} " + " ".join(f"{name} {value}" for name, value in row.items()))
    for board, row in sorted(figures["trace"].items()):
        lines.append(f"TRACE {board} span_ms {row['span_ms']} records {row['records']} frames_at_core "
                     f"{row['frames_at_core']} records_per_s {row['records_per_s']:.0f} bytes_per_s "
                     f"{row['bytes_per_s']:.0f} dropped {row['dropped']} samples {row['samples']} "
                     f"history_ms {row['history_ms']:.2f}")
    for board, row in sorted(figures["training"].items()):
        lines.append(f"TRAINING {board} ms {row['ms']:.4f}")
    for key, row in sorted(figures["recovery"].items()):
        extra = " ".join(f"{name} {value:.4f}" for name, value in row.items() if name != "ms" and value is not None)
        lines.append(f"RECOVERY {key} ms {row['ms']:.4f} {extra}".rstrip())
    for text in errors[:50]:
        lines.append(f"ERROR {text}")
    if len(errors) > 50:
        lines.append(f"ERROR {len(errors) - 50} more")
    lines.append(f"RESULT {'PASS' if not errors else 'FAIL'} {len(errors)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def traffic_end_ns(run_dir):
    """Simulated time of the traffic end, from the GO line of the log and the last time offset of the commands.
    None until the log shows GO. The drain after it is left out, so the projection errs towards finishing."""
    offset = 0.0
    with open(os.path.join(run_dir, "commands.txt")) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("at_go", "after_go"):
                offset = max(offset, float(words[1]))
    try:
        with open(os.path.join(run_dir, "run.log")) as handle:
            head = handle.read(1 << 20)
    except OSError:
        return None
    for line in head.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "GO":
            return float(words[1]) + offset
    return None


def simulated_ns(path):
    """Last simulated time in the progress file, 0 while it has none, None for a line that is not a time."""
    try:
        with open(path, "rb") as handle:
            handle.seek(0, os.SEEK_END)
            handle.seek(max(0, handle.tell() - 64))
            lines = handle.read().decode(errors="replace").split("\n")
    except OSError:
        return 0.0
    complete = [line for line in lines[:-1] if line.strip()]
    if not complete:
        return 0.0
    try:
        return float(complete[-1])
    except ValueError:
        return None


def stop_reason(limits, elapsed, progress_ns, last_advance, end_ns):
    """Why a run must stop now, or None. The first word names the limit."""
    if elapsed - last_advance > limits.stall:
        return (f"stalled, simulated time at {progress_ns / 1.0e6:.3f} ms for {elapsed - last_advance:.0f} s, "
                f"limit {limits.stall:g} s")
    if elapsed > limits.total:
        return f"limit, {limits.total:g} s of wall time reached at {progress_ns / 1.0e6:.3f} ms"
    if end_ns is None or progress_ns <= 0.0 or elapsed < limits.project_after:
        return None
    rate = progress_ns / elapsed
    projected = elapsed + max(0.0, end_ns - progress_ns) / rate
    if projected > limits.total:
        return (f"projected, finish after {projected:.0f} s against the limit of {limits.total:g} s at "
                f"{rate * 60.0 / 1.0e6:.4f} ms per minute ({progress_ns / 1.0e6:.3f} of {end_ns / 1.0e6:.3f} ms)")
    return None


def watch(process, run_dir, progress, limits):
    """Wait for a simulation, and stop it when a limit says so. Returns the stop reason, or None."""
    started = time.time()
    end_ns = None
    last_ns = 0.0
    last_advance = 0.0
    try:
        while process.poll() is None:
            time.sleep(limits.poll)
            elapsed = time.time() - started
            now_ns = simulated_ns(progress)
            if now_ns is None:
                return f"unreadable, a line of {progress} is not a simulated time"
            if now_ns > last_ns:
                last_ns = now_ns
                last_advance = elapsed
            if end_ns is None:
                end_ns = traffic_end_ns(run_dir)
            reason = stop_reason(limits, elapsed, last_ns, last_advance, end_ns)
            if reason:
                return reason
        return None
    finally:
        if process.poll() is None:
            process.kill()
            process.wait()


def simulate(binary, case, run_dir, limits):
    """One simulation under the progress limits. Returns its errors, the stop reason first, and its wall time."""
    if os.path.exists(run_dir):
        shutil.rmtree(run_dir)
    time_limit = stimulus.prepare(case, run_dir)
    progress = os.path.join(run_dir, "progress.txt")
    command = [binary, f"+commands={os.path.join(run_dir, 'commands.txt')}",
               f"+log={os.path.join(run_dir, 'run.log')}", f"+timeout_ns={time_limit:.0f}", f"+progress={progress}"]
    started = time.time()
    with open(os.path.join(run_dir, "simulator.log"), "w") as log:
        reason = watch(subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), run_dir, progress, limits)
        if reason:
            log.write(f"stopped: {reason}\n")
    elapsed = time.time() - started
    errors, _ = scoreboard.check_run(run_dir)
    if reason:
        errors.insert(0, f"stopped: {reason}")
    return errors, elapsed


# SPLIT BACKHAUL
# The backhaul of long_split is offered at a share of line rate, so every port is judged against that share at
# the mean length of its counted frames. Requirement 3 is read as half of the trunk slots that fronthaul leaves free,
# with a whole backhaul frame costing its words and its idle word. The plan names, for each board, the shortest
# frame that fits no gap of its fronthaul pattern, and every frame of that length or more must be split.
SLOT_NS = 1.0e6 / scoreboard.CORE_CYCLES_PER_MS
TRUNK_TOLERANCE = 0.005

# The trunk load is taken from SETTLE_NS after the last port starts, when the frames in flight at either end of
# the window balance. A port that starts with the window would otherwise leave its first wait uncounted.
SETTLE_NS = 20000.0


def frame_words(length):
    return (length + 31) // 32


def split_figures(run_dir, figures):
    """Port rates against their share of line rate, the offered loads against the limit of requirement 3, the
    trunk load, split frames as counted, modelled and seen on the trunk, and the backhaul delivered and dropped on
    both boards. Returns the errors."""
    with open(os.path.join(run_dir, "manifest.json")) as handle:
        manifest = json.load(handle)
    settings = manifest["settings"]
    path = os.path.join(run_dir, "run.log")
    if not os.path.exists(path):
        return ["the simulation wrote no event log"]
    events = scoreboard.long_events(path)
    values = {(fields[1], fields[2]): int(fields[5], 16) for fields in events["REGR"] if fields[4] == "00"}
    lengths = {(frame["board"], frame["port"], frame["seq"]): frame["length"] for frame in manifest["frames"]}
    shares = {(stream["board"], port): stream.get("rate", 1.0) for stream in manifest["streams"]
              for port in stream["ports"]}
    classes = {(board, port): stimulus.port_class(settings, board, port) for board in stimulus.BOARDS
               for port in range(8)}
    errors = []
    for key in ("load", "split", "backhaul"):
        figures.setdefault(key, {})

    # rates, each port against its share of line rate
    sent = {}
    for fields in events["PTX"]:
        sent.setdefault((fields[1], int(fields[2])), []).append((float(fields[4]), int(fields[3])))
    offered = {}
    for (board, port), items in sorted(sent.items()):
        items.sort()
        counted = [lengths[(board, port, seq)] for _, seq in items[:-1]]
        row = figures["ports"].get(f"{board}{port}")
        if row is None or not counted:
            errors.append(f"{board}{port}: no port figures")
            continue
        row["line_frames_per_ms"] = scoreboard.line_frames_per_ms(sum(counted) / len(counted))
        row["rate"] = shares[(board, port)]
        planned = row["line_frames_per_ms"] * row["rate"]
        mixed = len(set(counted)) > 1
        for where in ("offered", "core", "delivered"):
            found = row.get(where)
            if found is None:
                errors.append(f"{board}{port}: no {where} rate")
                continue
            # Mixed lengths reach the far port after delays that vary with their wait, so there the count decides.
            if where == "delivered" and mixed:
                if found["frames"] != row["offered"]["frames"]:
                    errors.append(f"{board}{port}: {found['frames']} of {row['offered']['frames']} frames delivered")
                continue
            if abs(found["frames_per_ms"] / planned - 1.0) > scoreboard.RATE_TOLERANCE:
                errors.append(f"{board}{port}: {where} {found['frames_per_ms']:.3f} frames/ms against {planned:.3f}")
            if found["span_ms"] < settings["long"]["length_ms"] * (1.0 - scoreboard.RATE_TOLERANCE):
                errors.append(f"{board}{port}: {where} frames span {found['span_ms']} ms")
        cycles = (items[-1][0] - items[0][0]) / SLOT_NS
        whole = 0 if classes[(board, port)] == "fronthaul" else 1
        offered[(board, port)] = {"words": sum(frame_words(length) for length in counted) / cycles,
                                  "slots": sum(frame_words(length) + whole for length in counted) / cycles,
                                  "first": items[0][0], "last": items[-1][0]}

    # offered loads and the trunk, over the window in which every port of the board offers traffic
    for board in settings["long"]["split"]:
        ports = {port: row for (name, port), row in offered.items() if name == board}
        fronthaul = sum(row["words"] for port, row in ports.items() if classes[(board, port)] == "fronthaul")
        backhaul = sum(row["slots"] for port, row in ports.items() if classes[(board, port)] == "backhaul")
        limit = (1.0 - fronthaul) / 2.0
        start = max(row["first"] for row in ports.values()) + SETTLE_NS
        end = min(row["last"] for row in ports.values())
        trunk = [(float(fields[9]), int(fields[2]), int(fields[4])) for kind in ("TRK", "TMH")
                 for fields in events[kind] if fields[1] == board and start <= float(fields[9]) < end]
        trunk.sort()
        if len(trunk) < 2:
            errors.append(f"{board}: no trunk traffic in the window of the offered load")
            continue
        measured = sum(item[2] for item in trunk[:-1]) / (trunk[-1][1] - trunk[0][1])
        expected = sum(row["words"] for row in ports.values())
        figures["load"][board] = {"fronthaul": fronthaul, "backhaul_slots": backhaul, "limit": limit,
                                  "of_limit": backhaul / limit, "trunk": measured, "expected_trunk": expected,
                                  "window_ms": (end - start) / 1.0e6}
        if backhaul > limit:
            errors.append(f"{board}: backhaul offers {backhaul:.5f} of the trunk, above the limit {limit:.5f}")
        if abs(measured / expected - 1.0) > TRUNK_TOLERANCE:
            errors.append(f"{board}: trunk load {measured:.5f} against {expected:.5f} offered")

    # split frames: SPLITS_p, the model and the kind 3 frames of backhaul ports on the trunk
    result_path = os.path.join(run_dir, "result.json")
    stats = {}
    if os.path.exists(result_path):
        with open(result_path) as handle:
            stats = json.load(handle)["stats"]
    hashes = {}
    for fields in events["CIN"]:
        hashes[(fields[1], fields[6])] = int(fields[2])
    for board in stimulus.BOARDS:
        counters = [values.get((board, f"uplink.splits{port}")) for port in range(8)]
        if None in counters:
            errors.append(f"{board}: SPLITS was not read on every port")
            continue
        seen = [0] * 8
        for fields in events["TMH"]:
            port = hashes.get((board, fields[7]))
            if fields[1] == board and port is not None and classes[(board, port)] == "backhaul":
                seen[port] += 1
        model = stats.get(board, {}).get("split")
        row = {"counted": sum(counters), "trunk": sum(seen)}
        if board in settings["long"]["split"]:
            shortest = settings["long"]["split"][board]
            row["never_fit"] = sum(1 for (name, port), items in sent.items() if name == board and
                                   classes[(board, port)] == "backhaul" for _, seq in items
                                   if lengths[(board, port, seq)] >= shortest)
        if model is not None:
            row["model"] = model
        row.update({f"port{port}": counters[port] for port in range(8)})
        figures["split"][board] = row
        if model is None:
            errors.append(f"{board}: the model gave no count of split frames")
        elif model != row["counted"]:
            errors.append(f"{board}: SPLITS counts {row['counted']} split frames, the model {model}")
        if seen != counters:
            errors.append(f"{board}: SPLITS counts {counters}, the trunk carried {seen}")
        if row.get("never_fit", 0) > row["counted"]:
            errors.append(f"{board}: {row['counted']} frames split, {row['never_fit']} fit no gap")

    # backhaul delivered and drops by reason, the far port's downlink included
    received = {}
    for fields in events["PRX"]:
        if fields[7] == "1" and fields[8] == "0" and fields[9] == "1":
            received[(fields[1], int(fields[2]))] = received.get((fields[1], int(fields[2])), 0) + 1
    for board in stimulus.BOARDS:
        far = stimulus.other(board)
        ports = [port for (name, port) in sent if name == board and classes[(board, port)] == "backhaul"]
        frames = sum(len(sent[(board, port)]) for port in ports)
        delivered = sum(received.get((far, port), 0) for port in ports)
        size = sum(lengths[(board, port, seq)] for port in ports for _, seq in sent[(board, port)])
        figures["backhaul"][board] = {"ports": len(ports), "offered": frames, "delivered": delivered,
                                      "offered_bytes": size}
        if delivered != frames:
            errors.append(f"{board}: {delivered} of {frames} backhaul frames delivered")
    reasons = ("buffer_full", "disabled") + regmap.QM_DROP_REASONS
    for board in stimulus.BOARDS:
        for port in range(8):
            found = {name: values.get((board, f"client{port}.{name}" if name in ("buffer_full", "disabled") else
                                       f"qm{port}.{name}")) for name in reasons}
            found["no_room"] = values.get((board, f"downlink{port}.no_room"))
            absent = [name for name, value in found.items() if value is None]
            if absent:
                errors.append(f"{board}{port}: drop counters {', '.join(absent)} were not read")
                continue
            figures["drops"][f"{board}{port}"] = dict(found, **{"class": classes[(board, port)]})
            if any(found.values()):
                errors.append(f"{board}{port}: drops " + ", ".join(f"{value} {name}" for name, value in found.items()
                                                                   if value))
    return errors


# LIMIT CHECK
# A stand-in simulation writes the progress file from a schedule of (wall seconds, simulated ns) and exits at its
# end, or writes a line that is not a time. Each case of the check file names the stop that it must get.
STAND_IN = """
import json, sys, time
schedule, path = json.loads(sys.argv[1]), sys.argv[2]
started = time.time()
with open(path, "w") as handle:
    for wall, value in schedule:
        time.sleep(max(0.0, wall - (time.time() - started)))
        handle.write(f"{value}\\n")
        handle.flush()
"""


def check_limits(path):
    with open(path) as handle:
        cases = json.load(handle)
    failed = 0
    for case in cases:
        run_dir = os.path.join(BUILD, "limit_check", case["name"])
        if os.path.exists(run_dir):
            shutil.rmtree(run_dir)
        os.makedirs(run_dir)
        with open(os.path.join(run_dir, "commands.txt"), "w") as handle:
            handle.write(f"go_auto 5000 10000\nafter_go {case['traffic_ns']}\nfinish\n")
        with open(os.path.join(run_dir, "run.log"), "w") as handle:
            handle.write("START 1.000\nGO 0.000\n")
        limits = types.SimpleNamespace(total=case["total_s"], stall=case["stall_s"],
                                       project_after=case["project_after_s"], poll=0.2)
        progress = os.path.join(run_dir, "progress.txt")
        process = subprocess.Popen([sys.executable, "-c", STAND_IN, json.dumps(case["schedule"]), progress])
        reason = watch(process, run_dir, progress, limits)
        got = "finished" if reason is None else reason.split(",")[0]
        wanted = case["expect"]
        if got == wanted:
            print(f"limits: {case['name']}: {reason or 'finished'}")
        else:
            print(f"limits: {case['name']}: expected {wanted}, got {reason or 'finished'}")
            failed += 1
    return failed == 0


def shortened(case, length_ms):
    """The case cut to its first length_ms of traffic, to measure the simulation speed."""
    scale = length_ms / case["long"]["length_ms"]
    case = json.loads(json.dumps(case))
    for stream in case["streams"]:
        stream["count"] = max(2, int(stream["count"] * scale + 0.5))
    case["long"]["length_ms"] = length_ms
    case["events"] = [event for event in case.get("events", []) if event["at_us"] < 1000.0 * length_ms]
    for event in case["events"]:
        if event["do"] == "sample":
            event["every_us"] *= scale
    return case


def run_case(name, limits, length_ms=None):
    with open(os.path.join(run_tb.CASES, f"{name}.json")) as handle:
        case = json.load(handle)
    marker_blocks = case.get("long", {}).get("marker_blocks", 128)
    binary = binary_path(marker_blocks)
    scripts = commit()
    label = name if length_ms is None else f"{name}.{length_ms:g}ms"
    if length_ms is not None:
        case = shortened(case, length_ms)
    run_dir = os.path.join(BUILD, "runs", label)
    figures_path = os.path.join(BUILD, "runs" if length_ms is None else f"runs_{length_ms:g}ms", f"{name}.long.log")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    if not os.path.exists(binary):
        os.makedirs(os.path.dirname(figures_path), exist_ok=True)
        write_figures(figures_path, name, case.get("long", {}), marker_blocks, 0.0, [f"no testbench binary {binary}"],
                      {key: {} for key in ("ports", "trunk", "delay", "trace", "training", "recovery", "midhaul",
                                           "drops")}, None, scripts)
        return False
    started = time.time()
    errors, elapsed = simulate(binary, case, run_dir, limits)
    figures, long_errors = scoreboard.long_figures(run_dir)
    if "split" in case.get("long", {}):
        long_errors += split_figures(run_dir, figures)
    wall = time.time() - started
    finish = None
    for line in scoreboard.long_events(os.path.join(run_dir, "run.log"))["FINISH"] if \
            os.path.exists(os.path.join(run_dir, "run.log")) else []:
        finish = float(line[1])
    os.makedirs(os.path.dirname(figures_path), exist_ok=True)
    with open(os.path.join(run_dir, "wall_s.txt"), "w") as handle:
        handle.write(f"{wall:.0f}\n")
    lines = write_figures(figures_path, name, case.get("long", {}), marker_blocks, wall, errors + long_errors,
                          figures, finish, scripts)
    print(f"{label}: simulation {elapsed:.0f} s, with checks {wall:.0f} s")
    for line in lines:
        print(f"    {line}")
    return not errors and not long_errors


def figures_again(name, length_ms, wall):
    """Figures of a finished run written again from its run folder, without simulating."""
    with open(os.path.join(run_tb.CASES, f"{name}.json")) as handle:
        case = json.load(handle)
    marker_blocks = case.get("long", {}).get("marker_blocks", 128)
    label = name if length_ms is None else f"{name}.{length_ms:g}ms"
    if length_ms is not None:
        case = shortened(case, length_ms)
    run_dir = os.path.join(BUILD, "runs", label)
    figures_path = os.path.join(BUILD, "runs" if length_ms is None else f"runs_{length_ms:g}ms", f"{name}.long.log")
    errors, _ = scoreboard.check_run(run_dir)
    figures, long_errors = scoreboard.long_figures(run_dir)
    if "split" in case.get("long", {}):
        long_errors += split_figures(run_dir, figures)
    finish = None
    for line in scoreboard.long_events(os.path.join(run_dir, "run.log"))["FINISH"]:
        finish = float(line[1])
    if wall is None:
        with open(os.path.join(run_dir, "wall_s.txt")) as handle:
            wall = float(handle.read())
    os.makedirs(os.path.dirname(figures_path), exist_ok=True)
    lines = write_figures(figures_path, name, case.get("long", {}), marker_blocks, wall, errors + long_errors,
                          figures, finish, commit())
    for line in lines:
        print(f"    {line}")
    return not errors and not long_errors


def main():
    parser = argparse.ArgumentParser(description="Build and run the full-length testbench cases.")
    parser.add_argument("command", choices=["build", "run", "figures", "check-limits"])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--marker", type=int, default=128, help="marker period in blocks of the build")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall", type=float, help="wall time in seconds of a run whose figures are written again")
    parser.add_argument("--wall-limit", type=float, default=TOTAL_S,
                        help="seconds per simulation, also the bound of its projected finish")
    parser.add_argument("--stall-limit", type=float, default=STALL_S,
                        help="seconds without progress in simulated time")
    parser.add_argument("--project-after", type=float, default=PROJECT_AFTER_S,
                        help="seconds of wall time before the projected finish is judged")
    parser.add_argument("--length-ms", type=float, help="run only this much traffic, in a folder of its own")
    args = parser.parse_args()
    if args.command == "build":
        return 0 if build(args.marker, args.jobs) else 1
    if args.command == "check-limits":
        return 0 if all(check_limits(path) for path in args.cases) else 1
    if args.command == "figures":
        results = [figures_again(name, args.length_ms, args.wall) for name in args.cases]
        return 0 if all(results) else 1
    limits = types.SimpleNamespace(total=args.wall_limit, stall=args.stall_limit, project_after=args.project_after,
                                   poll=min(POLL_S, args.stall_limit / 4.0))
    results = [run_case(name, limits, args.length_ms) for name in (args.cases or CASES)]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
