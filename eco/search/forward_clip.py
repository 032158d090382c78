#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import sys

import numpy as np

parser = argparse.ArgumentParser(description="Search the forward clip table of the pivot phase.")
parser.add_argument("--model", required=True, help="folder of the patched model and case generator")
parser.add_argument("--out", required=True, help="file for the table, in the form of the generator")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

import gen_cases
import ullapool_model as model
from ullapool_model import Configuration, Report, cmul, cnarrow, conj, cscale, csat, csub, rhe

import directed

LIMIT = 1 << 23
REPORT_PORTS = 8                          # ports 0-7, four coefficients each
FLOAT_SEED = 1
MARGIN_SEED = 7
ANNEAL_SEED = 4
ANNEAL_STEPS = 40000


# FLOAT DESIGN
# A real channel of n layers on 8 ports, in units where the report full scale is 8. The factor
# saturates as the lane does, at 8 - 2^-12, and the pivot has a floor of 2^-20.

def saturate(x):
    return np.clip(x, -8, 8 - 2 ** -12)


def float_solve(channel, loading):
    # Keep the sums in this order. The search must repeat bit for bit from its seeds, and other
    # rounding leads it elsewhere.
    n = channel.shape[0]
    a = channel @ channel.T + loading * np.eye(n)
    l = np.zeros((n, n))
    e = np.zeros((n, n))
    d = np.zeros(n)
    for j in range(n):
        s = np.array([a[i, j] - sum(e[i, k] * l[j, k] for k in range(j)) for i in range(n)])
        d[j] = max(s[j], 2 ** -20)
        for i in range(j + 1, n):
            e[i, j] = s[i]
            l[i, j] = saturate(s[i] / d[j])
    z = np.zeros_like(channel)
    for i in range(n):
        z[i] = channel[i] - sum(l[i, k] * z[k] for k in range(i))
    u = z / d[:, None]
    y = np.zeros_like(channel)
    for i in reversed(range(n)):
        y[i] = u[i] - sum(l[k, i] * y[k] for k in range(i + 1, n))
    return np.abs(z).max(), np.abs(u).max(), np.abs(y).max(), d


def largest_z(channel, loading):
    z, u, y, d = float_solve(channel, loading)
    if u >= 127 or y >= 127:
        return -1e9, (z, u, y, d)
    return np.log(z), (z, u, y, d)


def margin(channel, loading):
    z, u, y, d = float_solve(channel, loading)
    return min(np.log(z / 128), np.log(128 / u), np.log(128 / y)), (z, u, y, d)


def float_design():
    rng = np.random.default_rng(FLOAT_SEED)

    # two random starts
    results = []
    for start in range(2):
        n = int(rng.integers(4, 9))
        while True:
            channel = np.clip(rng.standard_normal((n, 8)) * 10 ** rng.uniform(-2, 0.5, size=(n, 1)), -8, 8)
            loading = float(rng.uniform(0, 0.05))
            score, values = largest_z(channel, loading)
            if score > -1e8:
                break
        for _ in range(8000):
            trial = channel * np.exp(0.3 * rng.standard_normal(channel.shape)
                                     * (rng.random(channel.shape) < 0.2))
            if rng.random() < 0.2:
                i, k = rng.choice(n, 2, replace=False)
                trial[i] += rng.standard_normal() * trial[k]
            flip = rng.random(channel.shape) < 0.01
            trial[flip] *= -1
            trial = np.clip(trial, -8, 8)
            trial_loading = abs(loading + 0.002 * rng.standard_normal())
            trial_score, trial_values = largest_z(trial, trial_loading)
            if trial_score >= score:
                channel, loading, score, values = trial, trial_loading, trial_score, trial_values
        print(f"float start {start}: {n} layers, z {values[0]:.2f} u {values[1]:.2f} y {values[2]:.2f}")
        results.append((score, channel, loading))

    # better start in small steps
    score, channel, loading = max(results, key=lambda result: result[0])
    for _ in range(40000):
        trial = np.clip(channel * np.exp(0.05 * rng.standard_normal(channel.shape)
                                         * (rng.random(channel.shape) < 0.2)), -8, 8)
        trial_loading = abs(loading + 0.0005 * rng.standard_normal())
        trial_score, trial_values = largest_z(trial, trial_loading)
        if trial_score >= score:
            channel, loading, score, values = trial, trial_loading, trial_score, trial_values

    # margins to the limit of 128
    rng = np.random.default_rng(MARGIN_SEED)
    score, values = margin(channel, loading)
    for _ in range(30000):
        trial = np.clip(channel * np.exp(0.05 * rng.standard_normal(channel.shape)
                                         * (rng.random(channel.shape) < 0.2)), -8, 8)
        trial_loading = abs(loading + 0.0005 * rng.standard_normal())
        trial_score, trial_values = margin(trial, trial_loading)
        if trial_score >= score:
            channel, loading, score, values = trial, trial_loading, trial_score, trial_values
    print(f"float design: z {values[0]:.2f} u {values[1]:.2f} y {values[2]:.2f}, "
          f"pivots {' '.join(f'{v:.3f}' for v in values[3])}, loading {loading:.5f}")
    return channel, loading


# REPORT FIELDS
# Each port of a layer is the sum of four coefficients (phase << 3 | differential amplitude) at a
# reference amplitude of 0. On the largest port, the SCI (1024) and -j1024 are fixed, so the channel
# can be turned by 90 degrees later, and the other two are chosen.

COEFFICIENTS = [(amplitude, phase) for amplitude in range(8) for phase in range(16)]
VALUES = np.array([complex(*model.coefficient(0, amplitude, phase)) for amplitude, phase in COEFFICIENTS])
PAIRS = (VALUES[:, None] + VALUES[None, :]).ravel()
TRIPLES = (PAIRS[:, None] + VALUES[None, :]).ravel()
FIXED = (0, 0), (0, 12)


def four_terms(target):
    best = None
    for first in range(len(VALUES)):
        rest = target - VALUES[first]
        k = int(np.argmin(np.abs(TRIPLES - rest)))
        error = abs(TRIPLES[k] - rest)
        if best is None or error < best[0]:
            best = (error, first, k)
    _, first, k = best
    return [COEFFICIENTS[i] for i in (first, k // 128 ** 2, k // 128 % 128, k % 128)]


def two_terms(target):
    rest = target - 1024 - complex(*model.coefficient(0, *FIXED[1]))
    k = int(np.argmin(np.abs(PAIRS - rest)))
    return [*FIXED, COEFFICIENTS[k // 128], COEFFICIENTS[k % 128]]


def report_fields(channel, loading):
    layers = []
    for row in channel:
        largest = int(np.argmax(np.abs(row)))
        if row[largest] < 0:
            row = -row
        weight = int(min(65535, max(np.abs(row).max() * (1 << 24) / 2500, 1)))
        target = row * (1 << 24) / weight
        fields = []
        for port in range(REPORT_PORTS):
            value = complex(target[port])
            fields += two_terms(value) if port == largest else four_terms(value)
        layers.append({"weight": weight, "sci": 4 * largest, "fields": fields})
    return {"layers": layers, "loading": int(round(loading * 4096))}


# ANNEALING AGAINST THE MODEL
# The fields, weights and loading are annealed on the model's substitution values. The score is the
# smallest log margin: z real above the limit, every other part below it.

PARTS = ("z_re", "z_im", "u_re", "u_im", "y_re", "y_im")
TARGET = ("z_re",)


def solve_of(design):
    reports, weights = [], []
    for layer in range(model.LAYERS):
        if layer < len(design["layers"]):
            entry = design["layers"][layer]
            fields = [phase << 3 | amplitude for amplitude, phase in entry["fields"]]
            weight, sci = entry["weight"], entry["sci"]
        else:
            fields, weight, sci = [0] * 32, 0, 0
        reports.append(Report(carrier=0, slot=layer, m=4, window=0, sci=sci, ref_amp=0,
                              bitmap=(1 << REPORT_PORTS) - 1, fields=fields))
        weights.append(weight)
    return reports, Configuration(carrier=0, f0=0, step=0, loading=design["loading"], weights=tuple(weights))


def magnitude(value):
    return value if value >= 0 else -value - 1


def substitution_peaks(design):
    # A u quotient counts from 2^23 - 1 on, since the lane clamps it there
    reports, config = solve_of(design)
    contents = gen_cases.contents_of(reports)
    channels = [model.rebuild_channel(contents[i], config.weights[i], 0) for i in range(model.LAYERS)]
    factors = model.factorize(model.gram(channels, config.loading))
    l = factors.l
    peaks = dict.fromkeys(PARTS, 0)
    for port in range(model.PORTS):
        h = [channels[i][port] for i in range(model.LAYERS)]
        if all(value == (0, 0) for value in h):
            continue
        z = [None] * model.LAYERS
        for i in range(model.LAYERS):
            acc = (h[i][0] << 16, h[i][1] << 16)
            for k in range(i):
                acc = csat(csub(acc, cmul(l[i][k], z[k])), 40)
            z[i] = cnarrow(acc, 12, 24)
            for name, x in zip(("z_re", "z_im"), acc):
                peaks[name] = max(peaks[name], magnitude(rhe(x, 12)))
        u = [None] * model.LAYERS
        for i in range(model.LAYERS):
            product = cscale(z[i], factors.r[i])
            shift = factors.n[i] - 6
            for name, x in zip(("u_re", "u_im"), product):
                quotient = x >> shift if shift > 0 else x << -shift
                peaks[name] = max(peaks[name], quotient + 1 if quotient >= 0 else -quotient - 1)
            u[i] = cnarrow(product, shift, 24)
        y = [None] * model.LAYERS
        for i in reversed(range(model.LAYERS)):
            acc = (u[i][0] << 12, u[i][1] << 12)
            for k in range(model.LAYERS - 1, i, -1):
                acc = csat(csub(acc, cmul(conj(l[k][i]), y[k])), 40)
            y[i] = cnarrow(acc, 12, 24)
            for name, x in zip(("y_re", "y_im"), acc):
                peaks[name] = max(peaks[name], magnitude(rhe(x, 12)))
    return peaks


def anneal_score(design):
    peaks = substitution_peaks(design)
    terms = [math.log(max(peaks[name], 1) / LIMIT) if name in TARGET
             else math.log(LIMIT / max(peaks[name] + 1, 1)) for name in PARTS]
    return min(terms), peaks


def mutate(design, rng, active):
    trial = json.loads(json.dumps(design))
    entry = trial["layers"][rng.choice(active)]
    kind = rng.random()
    if kind < 0.15:
        entry["weight"] = max(1, min(65535, int(entry["weight"] * math.exp(rng.gauss(0, 0.03)))))
    elif kind < 0.3:
        entry["weight"] = max(1, min(65535, entry["weight"] + rng.randint(-40, 40)))
    elif kind < 0.35:
        trial["loading"] = max(0, min(65535, trial["loading"] + rng.randint(-8, 8)))
    else:
        k = rng.randrange(32)
        if k in (entry["sci"], entry["sci"] + 1):                  # SCI and -j1024 stay
            return trial
        amplitude, phase = entry["fields"][k]
        if rng.random() < 0.6:
            amplitude = max(0, min(7, amplitude + rng.choice((-1, 1))))
        else:
            phase = (phase + rng.choice((-1, 1, 8))) % 16
        entry["fields"][k] = [amplitude, phase]
    return trial


def in_units(peaks):
    return " ".join(f"{name} {value / 65536:.2f}" for name, value in peaks.items())


def anneal(design):
    rng = random.Random(ANNEAL_SEED)
    active = [layer for layer, entry in enumerate(design["layers"]) if entry["weight"]]
    score, peaks = anneal_score(design)
    best = (score, design, peaks)
    print(f"anneal start: {in_units(peaks)}")
    for step in range(ANNEAL_STEPS):
        temperature = 0.03 * (1 - step / ANNEAL_STEPS) + 1e-4
        trial = mutate(design, rng, active)
        trial_score, trial_peaks = anneal_score(trial)
        if trial_score >= score or rng.random() < math.exp((trial_score - score) / temperature):
            design, score, peaks = trial, trial_score, trial_peaks
            if score > best[0]:
                best = (score, design, peaks)
                if score > 0.05:
                    break
    print(f"anneal end after {step + 1} steps: {in_units(best[2])}")
    return best[1]


# CHECK AND OUTPUT

def table_of(design):
    rows = []
    for entry in design["layers"]:
        fields = bytes(phase << 3 | amplitude for amplitude, phase in entry["fields"]).hex()
        rows.append((entry["weight"], entry["sci"], fields))
    return design["loading"], tuple(rows)


def check_table(loading, rows):
    # The found table, through the generator's own forward_clip, must saturate z real alone and,
    # turned, z imaginary alone
    saved = gen_cases.FORWARD_CLIP_LOADING, gen_cases.FORWARD_CLIP_LAYERS
    gen_cases.FORWARD_CLIP_LOADING, gen_cases.FORWARD_CLIP_LAYERS = loading, rows
    try:
        failures = 0
        for part, imaginary in enumerate((False, True)):
            reports, config = gen_cases.forward_clip(random.Random(0), 4, 16, imaginary=imaginary)
            parts = gen_cases.clipped_parts(reports, config)
            print(f"found table, {'imaginary' if imaginary else 'real'}: saturating {sorted(parts)}")
            failures += parts != {("z", part)}
    finally:
        gen_cases.FORWARD_CLIP_LOADING, gen_cases.FORWARD_CLIP_LAYERS = saved
    return failures


def factor_summary(design):
    # L_10 before it saturates, and the pivot of the layer whose z saturates, in units of 2^20
    reports, config = solve_of(design)
    contents = gen_cases.contents_of(reports)
    channels = [model.rebuild_channel(contents[i], config.weights[i], 0) for i in range(model.LAYERS)]
    a = model.gram(channels, config.loading)
    factors = model.factorize(a)
    last = len(design["layers"]) - 1
    print(f"L_10 {a[1][0][0] / a[0][0][0]:.2f}, saturated {factors.l[1][0][0] / 4096:.2f}, "
          f"pivot d_{last} {factors.d[last] / (1 << 20):.1f}")


def write_table(path, loading, rows):
    with open(path, "w") as handle:
        handle.write(f"FORWARD_CLIP_LOADING = {loading}\n")
        handle.write("FORWARD_CLIP_LAYERS = (\n")
        for weight, sci, fields in rows:
            handle.write(f'    ({weight}, {sci}, "{fields}"),\n')
        handle.write(")\n")


def main():
    channel, loading = float_design()
    design = report_fields(channel, loading)
    print("report fields: weights " + " ".join(str(entry["weight"]) for entry in design["layers"])
          + f", loading {design['loading']}")
    design = anneal(design)
    factor_summary(design)
    loading, rows = table_of(design)
    failures = check_table(loading, rows)
    failures += directed.check_phase({"z real", "z imaginary"})
    write_table(arguments.out, loading, rows)
    print(f"wrote {arguments.out}")
    if failures:
        sys.exit(f"forward_clip: {failures} solves saturate other parts than expected")


if __name__ == "__main__":
    main()
