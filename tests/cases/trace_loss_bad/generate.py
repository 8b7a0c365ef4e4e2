#!/usr/bin/env python3
import copy
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "tb"))

import regmap      # noqa: E402
import scoreboard  # noqa: E402

GOOD = os.path.join(HERE, "..", "trace_loss_good", "ring_a.json")


def decoded(view):
    return [regmap.decode_record(int(text, 16)) for text in view["records"]]


def positions(view, kind):
    return [position for position, record in enumerate(decoded(view)) if record["type"] == kind]


def add_loss(view, number, step):
    # change one loss record's count and DROPPED with it, so that only the record's own count is wrong
    position = positions(view, regmap.RECORD_LOSS)[number]
    value = int(view["records"][position], 16) + (step << 20)
    view["records"][position] = f"{value:016x}"
    view["dropped"] += step


def write(view, name, change, rejected_for):
    view["generator"] = f"tests/cases/trace_loss_bad/generate.py from the good view, {change}"
    view["rejected_for"] = rejected_for
    scoreboard.write_ring_view(view, os.path.join(HERE, f"{name}.json"))


def main():
    with open(GOOD) as handle:
        good = json.load(handle)
    losses = positions(good, regmap.RECORD_LOSS)
    frames = positions(good, regmap.RECORD_FRAME)
    records = decoded(good)

    # counts one off
    view = copy.deepcopy(good)
    add_loss(view, 1, 1)
    write(view, "loss_plus_one", "the loss record after the end of the ring one higher", "records since the loss")
    view = copy.deepcopy(good)
    add_loss(view, 0, -1)
    write(view, "loss_minus_one", "the loss record before the end of the ring one lower", "records since the loss")

    # the runt that port 7 held through the first hold-off is missing and counted
    view = copy.deepcopy(good)
    held = next(position for position, record in enumerate(records)
                if record["type"] == regmap.RECORD_DROP and record["port"] == 7)
    del view["records"][held]
    add_loss(view, 0, 1)
    write(view, "held_lost", "the runt record that port 7 held removed and counted as lost",
          "client7 lost records from cycle")

    # a frame record between the two hold-offs written twice, in place of the next one
    middle = [position for position in frames if losses[0] < position < losses[1]]
    view = copy.deepcopy(good)
    view["records"][middle[40] + 1] = view["records"][middle[40]]
    write(view, "duplicate_frame", "a frame record between the hold-offs repeated in place of the next",
          "repeats the one at")

    # a frame record between the two hold-offs missing and counted, with no CALIBRATION write before it
    view = copy.deepcopy(good)
    del view["records"][middle[40]]
    add_loss(view, 1, 1)
    write(view, "lost_outside_hold", "a frame record between the hold-offs removed and counted as lost",
          "with no CALIBRATION write before them")


if __name__ == "__main__":
    main()
