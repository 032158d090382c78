#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

BOTH = ("real", "imag")
REAL = ("real",)

# Narrowings in the order of the data flow: name, counted per lane, parts
NARROWINGS = [
    ("coef", False, BOTH),
    ("channel", False, BOTH),
    ("sum-gram", True, BOTH),
    ("gram", True, BOTH),
    ("loading", True, BOTH),
    ("column", False, BOTH),
    ("pivot", False, REAL),
    ("floor", False, REAL),
    ("mantissa", False, REAL),
    ("recip", False, REAL),
    ("factor", False, BOTH),
    ("sum-forward", True, BOTH),
    ("z", True, BOTH),
    ("sum-scale", True, BOTH),
    ("u", True, BOTH),
    ("sum-back", True, BOTH),
    ("y", True, BOTH),
    ("staged", False, BOTH),
    ("aligned", False, BOTH),
]

# Outputs of the design that the probe predicts: name, counted per lane
CHECKS = [("clipped", True), ("flag_pivot", False)]

LANES_LINE = re.compile(r"CLIP lanes (\d+)")
COUNT_LINE = re.compile(r"CLIP ([a-z-]+) (\d+|-) (real|imag) (\d+)")
CHECK_LINE = re.compile(r"CLIP check ([a-z_]+) (\d+|-) (\d+) (\d+)")
LOADED_LINE = re.compile(r"CLIP loaded (\d+) (\d+)")
MISMATCH_LINE = re.compile(r"CLIP MISMATCH .*")


@dataclass
class Run:
    test: str
    lanes: int
    counts: dict      # (narrowing, lane, part): cycles
    checks: dict      # (check, lane): (events, mismatches)
    loaded: dict      # lane: Gram results narrowed with the loading


def fail(message):
    sys.exit(f"clip_table: {message}")


def lane_names(per_lane, lanes):
    return [str(lane) for lane in range(lanes)] if per_lane else ["-"]


def rows(lanes):
    return [(name, lane, part) for name, per_lane, parts in NARROWINGS
            for lane in lane_names(per_lane, lanes) for part in parts]


def read_run(path, lanes_wanted):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        fail(f"{path}: no BENCH PASS")

    lanes = []
    counts = {}
    checks = {}
    loaded = {}
    for line in text.splitlines():
        if not line.startswith("CLIP"):
            continue
        if match := LANES_LINE.fullmatch(line):
            lanes.append(int(match[1]))
        elif match := CHECK_LINE.fullmatch(line):
            key = (match[1], match[2])
            if key in checks:
                fail(f"{path}: check {match[1]} of lane {match[2]} printed twice")
            checks[key] = (int(match[3]), int(match[4]))
        elif match := LOADED_LINE.fullmatch(line):
            if match[1] in loaded:
                fail(f"{path}: loaded Gram results of lane {match[1]} printed twice")
            loaded[match[1]] = int(match[2])
        elif match := COUNT_LINE.fullmatch(line):
            key = (match[1], match[2], match[3])
            if key in counts:
                fail(f"{path}: count of {' '.join(key)} printed twice")
            counts[key] = int(match[4])
        elif MISMATCH_LINE.fullmatch(line):
            fail(f"{path}: probe mismatch, '{line}'")
        else:
            fail(f"{path}: unparsed line '{line}'")

    # LANE COUNT AND COMPLETENESS
    if len(lanes) != 1:
        fail(f"{path}: {len(lanes)} lane counts from the probe, where one is expected")
    lane_count = lanes[0]
    if lanes_wanted is not None and lane_count != lanes_wanted:
        fail(f"{path}: the probe reports {lane_count} lanes, the top has {lanes_wanted}")

    expected = set(rows(lane_count))
    missing = sorted(expected - counts.keys())
    if missing:
        fail(f"{path}: no count of {' '.join(missing[0])} ({len(missing)} missing)")
    extra = sorted(counts.keys() - expected)
    if extra:
        fail(f"{path}: count of {' '.join(extra[0])} is no narrowing of {lane_count} lanes")

    expected_checks = {(name, lane) for name, per_lane in CHECKS for lane in lane_names(per_lane, lane_count)}
    if checks.keys() != expected_checks:
        odd = sorted(checks.keys() ^ expected_checks)[0]
        fail(f"{path}: check {odd[0]} of lane {odd[1]} missing or unexpected")
    if loaded.keys() != set(lane_names(True, lane_count)):
        fail(f"{path}: loaded Gram results for lanes {sorted(loaded)}, not for {lane_count} lanes")

    # PROBE AGAINST THE DESIGN
    for (name, lane), (events, mismatches) in sorted(checks.items()):
        if mismatches:
            fail(f"{path}: {name} of lane {lane} differs from the probe in {mismatches} cycles")
    return Run(path.stem, lane_count, counts, checks, loaded)


def read_unreachable(path):
    names = set()
    known = {name for name, _, _ in NARROWINGS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        if text not in known:
            fail(f"{path}:{number}: no narrowing {text}")
        names.add(text)
    if not names:
        fail(f"{path}: no narrowing listed")
    return names


def main():
    parser = argparse.ArgumentParser(description="Saturation cycles by run, narrowing, lane and part")
    parser.add_argument("logs", nargs="+", type=Path, help="one log per bench run, named after its test")
    parser.add_argument("--lanes", type=int, help="lane count of the top that the runs simulate")
    parser.add_argument("--expect", type=Path,
                        help="narrowings that never saturate, one a line; every other row must saturate")
    args = parser.parse_args()
    unreachable = read_unreachable(args.expect) if args.expect else None

    runs = [read_run(path, args.lanes) for path in args.logs]
    tests = [run.test for run in runs]
    if len(set(tests)) != len(tests):
        fail("two logs of one test")
    lane_counts = {run.lanes for run in runs}
    if len(lane_counts) != 1:
        fail(f"runs disagree on the lane count: {sorted(lane_counts)}")
    lanes = lane_counts.pop()
    keys = rows(lanes)
    total = {key: sum(run.counts[key] for run in runs) for key in keys}
    reach = {key: sum(1 for run in runs if run.counts[key]) for key in keys}
    loaded = {lane: sum(run.loaded[lane] for run in runs) for lane in lane_names(True, lanes)}

    # CYCLES BY RUN
    widths = [max(len(test), 5) for test in tests]
    print(f"Saturation cycles, {lanes} lanes, {len(runs)} run{'s' if len(runs) > 1 else ''}")
    print()
    print(f"{'narrowing':<11}  lane  part" + "".join(f"  {test:>{width}}" for test, width in zip(tests, widths))
          + "  total")
    for key in keys:
        name, lane, part = key
        cells = "".join(f"  {run.counts[key]:>{width}}" for run, width in zip(runs, widths))
        print(f"{name:<11}  {lane:>4}  {part:<4}{cells}  {total[key]:>5}")

    # CHECKS
    print()
    print(f"{'check':<11}  lane  events  mismatches")
    for name, per_lane in CHECKS:
        for lane in lane_names(per_lane, lanes):
            events = sum(run.checks[(name, lane)][0] for run in runs)
            print(f"{name:<11}  {lane:>4}  {events:>6}  {0:>10}")
    print()
    print("lane  Gram results with the loading")
    for lane, results in loaded.items():
        print(f"{lane:>4}  {results:>29}")

    # REACH
    # A lane that narrows no Gram result with the loading cannot saturate one
    print()
    print(f"Reach: runs that saturate each narrowing, of {len(runs)}")
    print()
    print(f"{'narrowing':<11}  lane  part  runs  cycles")
    never = 0
    absent = 0
    for key in keys:
        name, lane, part = key
        mark = ""
        if name == "loading" and loaded[lane] == 0:
            mark = "  (no loading in this lane)"
            absent += 1
        elif reach[key] == 0:
            mark = "  NEVER"
            never += 1
        print(f"{name:<11}  {lane:>4}  {part:<4}  {reach[key]:>4}  {total[key]:>6}{mark}")
    print()
    print(f"{never} of {len(keys) - absent} rows never saturate ({absent} loading rows of lanes without the loading "
          f"left out)")

    # EXPECTED REACH
    # A narrowing that the arithmetic notes derive as unreachable must read 0 in every row, and
    # every other row must saturate in some run
    if unreachable is None:
        return
    missed = [key for key in keys if key[0] not in unreachable and reach[key] == 0
              and not (key[0] == "loading" and loaded[key[1]] == 0)]
    broken = [key for key in keys if key[0] in unreachable and reach[key] != 0]
    for name, lane, part in missed:
        print(f"MISSED {name} lane {lane} {part}: no run saturates it")
    for name, lane, part in broken:
        print(f"REACHED {name} lane {lane} {part}: saturates, but is listed as unreachable")
    if missed or broken:
        fail(f"{len(missed)} reachable rows never saturate, {len(broken)} unreachable rows saturate")
    print(f"reach as expected: every row saturates but those of {len(unreachable)} unreachable narrowings")


if __name__ == "__main__":
    main()
