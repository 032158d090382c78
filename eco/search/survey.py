#!/usr/bin/env python3
import argparse
import dataclasses
import inspect
import multiprocessing
import os
import random
import sys

parser = argparse.ArgumentParser(description="Survey the candidate families for a directed solve of y or u.")
parser.add_argument("value", choices=("y", "u"))
parser.add_argument("--model", required=True, help="folder of the patched model and case generator")
parser.add_argument("--out", required=True, help="file for the chosen family, in the form of the generator")
parser.add_argument("--jobs", type=int, default=1)
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

import gen_cases

import directed
import families

SEED = 1
DRAWS = 2000
EQUAL_DRAWS = 200


def survey(family):
    # Draws that saturate the value alone in its real part, alone in its imaginary part, and those of
    # either kind with a pivot at the floor
    rng = random.Random(SEED)
    alone = [0, 0]
    floor = 0
    for _ in range(DRAWS):
        reports, config = family(rng, 4, 16)
        result = gen_cases.subbands(reports, config, 1)[0]
        parts = {(name, part) for _, name, _, part in result[6]}
        for part in range(2):
            if parts == {(arguments.value, part)}:
                alone[part] += 1
                floor += bool(result[2])
    return alone, floor


def equal_weights():
    # At equal weights L_10 of a repeated layer comes out at exactly 1, so z_1 is 0 and nothing clips
    rng = random.Random(SEED)
    clipping = 0
    for _ in range(EQUAL_DRAWS):
        reports, config = families.repeated_layer(rng, 4, 16)
        weights = (config.weights[0],) * 2 + config.weights[2:]
        config = dataclasses.replace(config, weights=weights)
        clipping += bool(gen_cases.subbands(reports, config, 1)[0][6])
    print(f"repeated layer at equal weights: {clipping} of {EQUAL_DRAWS} draws clip")
    return clipping


def main():
    # The u solve must clip as the first clipping solve does, on the rounding residue of a repeated
    # layer, so only those families take part
    candidates = families.FAMILIES if arguments.value == "y" else families.REPEATING
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(survey, candidates, chunksize=1)

    print(f"{arguments.value} alone in {DRAWS} draws of each family")
    print(f"{'family':<20} {'real':>6} {'imaginary':>9} {'floor':>6}")
    for family, (alone, floor) in zip(candidates, results):
        print(f"{family.__name__:<20} {alone[0]:>6} {alone[1]:>9} {floor:>6}")

    # The rarer part counts, since the phase needs a solve for each
    scores = [min(alone) for alone, _ in results]
    best = max(scores)
    if scores.count(best) > 1:
        sys.exit(f"survey: {scores.count(best)} families share the best score {best}")
    chosen = candidates[scores.index(best)]
    print(f"chosen: {chosen.__name__}")

    failures = 0
    if arguments.value == "u":
        failures += bool(equal_weights())
    names = {"y": ("y real", "y imaginary"), "u": ("u real", "u imaginary")}[arguments.value]
    failures += directed.check_phase(set(names))

    with open(arguments.out, "w") as handle:
        handle.write(inspect.getsource(chosen))
    print(f"wrote {arguments.out}")
    if failures:
        sys.exit(f"survey: {failures} checks failed")


if __name__ == "__main__":
    main()
