#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Bench runs for the clip probe, one 'NAME ARGUMENTS' a line "
                                                 "after the time limit in seconds")
    parser.add_argument("design", type=Path, help="design.json whose bench runs are taken")
    parser.add_argument("--tests", default="", help="names of the runs to keep; a name that is no run of the "
                                                    "bench runs the case folder tests/cases/NAME")
    parser.add_argument("--case-args", default="+ready=always", help="plusargs of a case folder run by name")
    args = parser.parse_args()

    bench = json.loads(args.design.read_text())["bench"]
    runs = {}
    for arguments in bench["plusargs"]:
        tests = re.findall(r"\+test=(\S+)", arguments)
        if not tests:
            sys.exit(f"run_list: no +test= in '{arguments}'")
        # the testbench takes the first +test= of a line
        if tests[0] in runs:
            sys.exit(f"run_list: test {tests[0]} runs twice")
        runs[tests[0]] = arguments

    chosen = args.tests.split()
    if len(set(chosen)) != len(chosen):
        sys.exit("run_list: a test is named twice")
    if chosen:
        for name in chosen:
            if name in runs:
                continue
            if not re.fullmatch(r"[A-Za-z0-9_]+", name) or not (Path("tests/cases") / name).is_dir():
                sys.exit(f"run_list: {name} is neither a run of the bench nor a folder in tests/cases")
            runs[name] = f"+test={name} {args.case_args}".strip()
        runs = {name: runs[name] for name in chosen}

    print(bench["seconds"])
    for name, arguments in runs.items():
        print(name, arguments)


if __name__ == "__main__":
    main()
