#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EVENTS = ["clipped", "z", "u", "y", "gram", "sum"]


def read_run(path):
    text = path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.M):
        sys.exit(f"{path}: no BENCH PASS")
    lanes = re.search(r"^CLIP lanes (\d+)$", text, re.M)
    if not lanes or int(lanes.group(1)) < 1:
        sys.exit(f"{path}: no lane count from the probe")
    counts = {}
    for lane, event, value in re.findall(r"^CLIP lane (\d+) (\w+) (\d+)$", text, re.M):
        counts[(int(lane), event)] = int(value)
    for lane in range(int(lanes.group(1))):
        for event in EVENTS + ["mismatch"]:
            if (lane, event) not in counts:
                sys.exit(f"{path}: no {event} count for lane {lane}")
        if counts[(lane, "mismatch")]:
            sys.exit(f"{path}: lane {lane} clipped output differs from the probe in "
                     f"{counts[(lane, 'mismatch')]} cycles")
    if len(counts) != int(lanes.group(1)) * (len(EVENTS) + 1):
        sys.exit(f"{path}: counts for lanes beyond the {lanes.group(1)} of the design")
    return int(lanes.group(1)), counts


def main():
    parser = argparse.ArgumentParser(description="Table of saturation cycles by test, lane and event")
    parser.add_argument("logs", nargs="+", type=Path, help="one log per bench run, named after its test")
    args = parser.parse_args()

    runs = [(path.stem, *read_run(path)) for path in args.logs]
    lanes = {lane_count for _, lane_count, _ in runs}
    if len(lanes) != 1:
        sys.exit(f"runs disagree on the lane count: {sorted(lanes)}")
    lane_count = lanes.pop()

    # TABLE
    width = max(len("test"), max(len(test) for test, _, _ in runs))
    print(f"{'test':<{width}}  lane" + "".join(f"  {event:>7}" for event in EVENTS))
    total = {(lane, event): 0 for lane in range(lane_count) for event in EVENTS}
    for test, _, counts in runs:
        for lane in range(lane_count):
            print(f"{test:<{width}}  {lane:>4}" + "".join(f"  {counts[(lane, event)]:>7}" for event in EVENTS))
            for event in EVENTS:
                total[(lane, event)] += counts[(lane, event)]
    for lane in range(lane_count):
        print(f"{'total':<{width}}  {lane:>4}" + "".join(f"  {total[(lane, event)]:>7}" for event in EVENTS))


if __name__ == "__main__":
    main()
