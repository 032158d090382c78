import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case
from ullapool_model import Configuration, Report

# SATURATING SOLVES
# Written by model/search_saturation.py (make saturation-search), which compares what it finds with
# these tables. Each entry is one layer: weight, M, window, SCI, reference amplitude, bitmap and the 8M
# fields (phase << 3 | differential amplitude) in hex. The basis is (f0, step, loading).

# One report in all eight slots at weights from 540 to 50723, with no loading. The Gram matrix has
# rank one but for rounding, so the pivots after the first take the floor and the factors saturate.
# The bitmap holds two ports of each lane at four lanes (port / 2 mod 4), and their rows saturate z,
# u, y and the lane sum in forward and back mode, in both parts, in every lane at either size.
ROWS_BASIS = (25, 0, 0)
ROWS_LAYERS = (
    (1031, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (50723, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (11125, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (742, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (1172, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (4713, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (39667, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
    (540, 4, 41, 20, 6, 0x81B60800, "54082d070b3e420d3b3c2f02436e5c7d413e080d0a4d74572e65766a2d682c60"),
)

# Layer 0 holds H = -32768 - j32768 on seven ports and 32767 - j32768 on the eighth, so its pivot is
# 2^30 - 4096, whose mantissa rounds up to 65536 and is clamped. Layers 1-7 repeat one report as in
# the rows solve, and saturate S, L and the staged output in both parts.
FACTORS_BASIS = (1, 0, 0)
FACTORS_LAYERS = (
    (65535, 4, 24, 0, 0, 0x044026C2, "0000000000000000000000000000000000000000000000000000000020202020"),
    (1360, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
    (56723, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
    (6940, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
    (427, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
    (2025, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
    (8934, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
    (46385, 4, 8, 3, 0, 0x00984191, "79440a6b32602767034d222f737a385108175337715e575d21574a264d01592a"),
)


def start(case):
    # Both resets first, so that the case does not depend on what ran before it
    case.ring_reset(2)
    case.core_reset(4, known=True)
    case.settle()


def table_solve(case, carrier, first_slot, basis, layers):
    f0, step, loading = basis
    weights = tuple(layer[0] for layer in layers)
    case.configure(Configuration(carrier=carrier, f0=f0, step=step, loading=loading, weights=weights))
    case.capture()
    for index, (_, m, window, sci, ref_amp, bitmap, fields) in enumerate(layers):
        case.report(Report(carrier=carrier, slot=first_slot + index, m=m, window=window, sci=sci,
                           ref_amp=ref_amp, bitmap=bitmap, fields=list(bytes.fromhex(fields))))
    case.solve(carrier, 1, range(first_slot, first_slot + len(layers)))


def saturate_rows(case):
    start(case)
    table_solve(case, 2, 0, ROWS_BASIS, ROWS_LAYERS)
    case.end()


def saturate_factors(case):
    start(case)
    table_solve(case, 5, 8, FACTORS_BASIS, FACTORS_LAYERS)
    case.end()


def run_rows(lanes):
    case = Case("saturate_rows", lanes)
    saturate_rows(case)
    return case


def run_factors(lanes):
    case = Case("saturate_factors", lanes)
    saturate_factors(case)
    return case
