#!/usr/bin/env python3
import argparse
import os
import random
import sys

parser = argparse.ArgumentParser(description="Search solves that saturate every narrowing in every lane.")
parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                    help="folder of the model and the case generator")
parser.add_argument("--out", required=True, help="file for what was found, in the form of the generator")
parser.add_argument("--draws", type=int, default=4000, help="candidates tried for each solve")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

import gen_cases
import ullapool_model as model
from ullapool_model import LAYERS, PORTS, Configuration, Report, cmul, conj, rhe

SIZES = (2, 4)

# LANE MAPS
# Gram batches of the matrix array: [15] diagonal, [14:12] common layer, [3k + 2:3k] layer of lane k.
# A diagonal pair takes the common word in both operands, in the last lane.
BATCHES = {
    2: (0x8004, 0x0035, 0x9008, 0x101A, 0x1034, 0xA010, 0x202B, 0xB018, 0x303D,
        0xC022, 0x4033, 0xD029, 0x503C, 0xE032, 0x602B, 0xF038, 0x7011, 0x7034),
    4: (0x80D1, 0x931A, 0xA563, 0xB7AC, 0xC835, 0xDA46, 0xEC88, 0xFFAC, 0x7688),
}


def gram_lanes(lanes):
    entries = {lane: [] for lane in range(lanes)}
    for batch in BATCHES[lanes]:
        common = (batch >> 12) & 7
        for lane in range(lanes):
            other = common if batch >> 15 and lane == lanes - 1 else (batch >> (3 * lane)) & 7
            entries[lane].append((max(common, other), min(common, other)))
    pairs = sorted(pair for lane in entries.values() for pair in lane)
    assert pairs == [(i, j) for i in range(LAYERS) for j in range(i + 1)], f"{lanes} lanes: Gram entries"
    return entries


def row_lane(port, lanes):
    # Lane k of pass p takes the rows 2t and 2t + 1 with t = LANES p + k, in forward, scale and back mode
    return (port >> 1) % lanes


def port_class(port):
    # The lane of a port at four lanes, whose lane at two lanes is the class mod 2
    return (port >> 1) & 3


def print_maps():
    for lanes in SIZES:
        print(f"LANES = {lanes}")
        for lane, entries in gram_lanes(lanes).items():
            ports = [port for port in range(PORTS) if row_lane(port, lanes) == lane]
            print(f"  lane {lane}: Gram {' '.join(f'{i}{j}' for i, j in entries)}")
            print(f"  lane {lane}: rows {' '.join(map(str, ports))}")


# TRACED ARITHMETIC
# The model's subband, with every narrowing noted as (target, port class, part). A mutant (target,
# classes, parts) wraps the value where the narrowing would clamp it, as the RTL does with its clamp
# taken out, so that a solve can be checked to tell such a lane from the real one.

LANE_TARGETS = ("z", "u", "y", "forward_sum", "back_sum")
UNREACHED = ("gram_sum", "gram", "loading", "result", "align")


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Trace:
    def __init__(self, mutant=None):
        self.events = set()
        self.mutant = mutant

    def mutated(self, site, where, part):
        if self.mutant is None or self.mutant[0] != site:
            return False
        return (self.mutant[1] is None or where in self.mutant[1]) and part in self.mutant[2]

    def clamp(self, target, value, bits, part, where=None, site=None):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if low <= value <= high:
            return value
        self.events.add((target, where, part))
        if self.mutated(site or target, where, part):
            return wrap(value, bits)
        return min(max(value, low), high)

    def narrow(self, target, value, shift, bits, where=None):
        return tuple(self.clamp(target, rhe(value[part], shift), bits, part, where) for part in range(2))

    def subtract(self, target, acc, term, where):
        return tuple(self.clamp(target, acc[part] - term[part], 40, part, where, "sum") for part in range(2))


def rebuild_channel(trace, contents, weight, f):
    channel = [(0, 0)] * PORTS
    for p, port in enumerate(contents.ports):
        total = (0, 0)
        for m in range(contents.m):
            term = cmul(contents.coefficients[p][m], model.twiddle(f, (contents.window + m) % 64))
            total = (total[0] + term[0], total[1] + term[1])
        channel[port] = trace.narrow("channel", model.cscale(total, weight), 26, 16)
    return channel


def gram(trace, channels, loading):
    a = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i + 1):
            acc = (0, 0)
            for port in range(PORTS):
                term = cmul(channels[i][port], conj(channels[j][port]))
                acc = tuple(trace.clamp("gram_sum", acc[part] + term[part], 40, part) for part in range(2))
            if i == j:
                a[i][j] = (trace.clamp("loading", rhe(acc[0], 4) + loading * 256, 32, 0), 0)
            else:
                a[i][j] = trace.narrow("gram", acc, 4, 32)
    return a


def reciprocal(trace, d):
    n = d.bit_length() - 1
    if n <= 15:
        mantissa = d << (15 - n)
    else:
        mantissa = rhe(d, n - 15)
        if mantissa > 65535:
            trace.events.add(("mantissa", None, 0))
            mantissa = mantissa & 0xFFFF if trace.mutated("mantissa", None, 0) else 65535
    seed = model.SEED[(mantissa >> 6) % 512]
    t = rhe(mantissa * seed, 15)
    r = rhe(seed * (32768 - t), 14)
    if r > 16384:
        trace.events.add(("result", None, 0))
        r = 16384
    return n, r


def factorize(trace, a):
    l = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    e = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    d = [0] * LAYERS
    n = [0] * LAYERS
    r = [0] * LAYERS
    pivots = []
    for j in range(LAYERS):
        s = [None] * LAYERS
        for i in range(j, LAYERS):
            acc = model.cscale(a[i][j], 1 << 12)
            for k in range(j):
                acc = model.csub(acc, cmul(e[i][k], conj(l[j][k])))
            if i == j:
                # the imaginary part of a pivot is not used
                s[i] = (trace.clamp("column", rhe(acc[0], 12), 32, 0), 0)
            else:
                s[i] = trace.narrow("column", acc, 12, 32)
        pivot = s[j][0]
        if pivot < 1:
            pivots.append((j, pivot))
            trace.events.add(("floor", None, 0))
            pivot = 1
        d[j] = pivot
        n[j], r[j] = reciprocal(trace, pivot)
        for i in range(j + 1, LAYERS):
            e[i][j] = s[i]
            l[i][j] = trace.narrow("factor", model.cscale(s[i], r[j]), n[j] + 2, 16)
    return model.Factors(l=l, d=d, n=n, r=r, pivots=pivots)


def scale(trace, z, r, n, where):
    # The lane clamps the quotient before its round-up, so a quotient of 2^23 - 1 counts
    parts = []
    for part in range(2):
        product = z[part] * r
        quotient = product >> (n - 6) if n > 6 else product << (6 - n)
        rounded = rhe(product, n - 6)
        if -(1 << 23) <= quotient < (1 << 23) - 1:
            parts.append(rounded)
            continue
        trace.events.add(("u", where, part))
        if trace.mutated("u", where, part):
            parts.append(wrap(rounded, 24))
        else:
            parts.append(min(max(rounded, -(1 << 23)), (1 << 23) - 1))
    return tuple(parts)


def substitute(trace, factors, h, where):
    l = factors.l
    z = [None] * LAYERS
    for i in range(LAYERS):
        acc = model.cscale(h[i], 1 << 16)
        for k in range(i):
            acc = trace.subtract("forward_sum", acc, cmul(l[i][k], z[k]), where)
        z[i] = trace.narrow("z", acc, 12, 24, where)
    u = [scale(trace, z[i], factors.r[i], factors.n[i], where) for i in range(LAYERS)]
    y = [None] * LAYERS
    for i in reversed(range(LAYERS)):
        acc = model.cscale(u[i], 1 << 12)
        for k in range(LAYERS - 1, i, -1):
            acc = trace.subtract("back_sum", acc, cmul(conj(l[k][i]), y[k]), where)
        y[i] = trace.narrow("y", acc, 12, 24, where)
    return y


def solve_subband(contents, config, s, mutant=None):
    trace = Trace(mutant)
    f = model.subband_frequency(config, s)
    channels = [rebuild_channel(trace, contents[i], config.weights[i], f) for i in range(LAYERS)]
    factors = factorize(trace, gram(trace, channels, config.loading))
    rows = [substitute(trace, factors, [channels[i][port] for i in range(LAYERS)], port_class(port))
            for port in range(PORTS)]
    exponents = [model.row_exponent(row) for row in rows]
    staged = [[trace.narrow("staged", value, 8 - e, 16) for value in row] for row, e in zip(rows, exponents)]
    e_blk = model.block_exponent(exponents)
    out_rows = [[trace.narrow("align", value, e - e_blk, 16) for value in row] for row, e in zip(staged, exponents)]
    return (e_blk, exponents, factors.pivots, rows, out_rows, channels), trace.events


def beats(result):
    return result[0], model.output_beats(result[4])


# TABLES
# A solve is a basis (f0, step, loading) and one row a layer: weight, M, window, SCI, reference
# amplitude, bitmap and the 8M fields in hex, as the generator keeps them

def table(config, reports):
    layers = tuple((weight, report.m, report.window, report.sci, report.ref_amp, report.bitmap,
                    bytes(report.fields).hex()) for weight, report in zip(config.weights, reports))
    return (config.f0, config.step, config.loading), layers


def solve_of(basis, layers):
    f0, step, loading = basis
    config = Configuration(f0=f0, step=step, loading=loading, weights=tuple(layer[0] for layer in layers))
    reports = [Report(carrier=0, slot=index, m=m, window=window, sci=sci, ref_amp=ref_amp, bitmap=bitmap,
                      fields=list(bytes.fromhex(fields)))
               for index, (_, m, window, sci, ref_amp, bitmap, fields) in enumerate(layers)]
    return reports, config


def result_of(basis, layers, mutant=None):
    reports, config = solve_of(basis, layers)
    return solve_subband(gen_cases.contents_of(reports), config, 0, mutant)


# FAMILIES

def class_ports(rng):
    # Two ports of each class, so that every lane at either size has rows of the report
    ports = []
    for cls in range(4):
        ports += rng.sample([port for port in range(PORTS) if port_class(port) == cls], 2)
    return sorted(ports)


def copies(rng, first=0, ports=None):
    # One report in every slot at weights over eight octaves, with no loading. The Gram matrix has rank
    # one but for rounding, so the pivots after the first take the floor, the factors saturate, and z
    # grows by up to 8 sqrt(2) a column until it saturates.
    report = gen_cases.random_report(rng, 0, 0, ports=ports or class_ports(rng))
    weights = [min(65535, int(2 ** rng.uniform(8, 16))) for _ in range(LAYERS - first)]
    return [gen_cases.with_slot(report, first + index) for index in range(LAYERS - first)], weights


def saturated_layer(ports):
    # Layer 0 of M = 4 at frequency 1 and window 24: every coefficient at phase 0 turns by 208 to 225
    # degrees, and the SCI's forced 1 + j0 with them, so both parts of H sit at -32768. Local port 7 is
    # turned by a further 90 degrees to +32767 - j32768, so Re G_00 = 2^34 - 65535 and the pivot
    # D_0 = 2^30 - 4096 has a mantissa that rounds up to 65536 and is clamped.
    fields = [0] * 28 + [4 << 3] * 4
    return Report(carrier=0, slot=0, m=4, window=24, sci=0, ref_amp=0, bitmap=sum(1 << port for port in ports),
                  fields=fields)


def factors_candidate(rng):
    ports = sorted(rng.sample(range(PORTS), 8))
    reports, weights = copies(rng, first=1, ports=sorted(rng.sample(range(PORTS), 8)))
    config = Configuration(f0=1, step=0, loading=0, weights=(65535,) + tuple(weights))
    return [saturated_layer(ports)] + reports, config


def rows_candidate(rng):
    reports, weights = copies(rng)
    return reports, Configuration(f0=rng.randrange(64), step=0, loading=0, weights=tuple(weights))


# MUTANTS

def lane_mutants():
    for site in ("z", "u", "y", "sum"):
        for part in range(2):
            for lanes in SIZES:
                for lane in range(lanes):
                    yield (site, {cls for cls in range(4) if cls % lanes == lane}, {part}), f"{lanes}:{lane}"


def outside_mutants():
    for site in ("channel", "column", "factor", "staged"):
        for part in range(2):
            yield (site, None, {part}), ""
    yield ("mantissa", None, {0}), ""


def missed(basis, layers, mutants):
    reference = beats(result_of(basis, layers)[0])
    return [(mutant, label) for mutant, label in mutants if beats(result_of(basis, layers, mutant)[0]) == reference]


# BOUNDS
# Narrowings that no legal input reaches, with the bound that keeps them in range

def print_bounds():
    # A layer has exactly 8 ports, and a product of two Q3.12 values is at most 2^31 in a part
    gram = 8 * 2 * (1 << 30)
    assert gram < (1 << 39) and rhe(gram, 4) + 65535 * 256 < (1 << 31) - 1
    print(f"Gram sum at most {gram:#x} (sat40 at 2^39), A at most {rhe(gram, 4) + 65535 * 256:#x} (sat32 at 2^31 - 1)")

    # The Newton step never overshoots 1 / m, so r stays at 16384 or below for every mantissa
    result = max((rhe(model.SEED[(m >> 6) % 512] * (32768 - rhe(m * model.SEED[(m >> 6) % 512], 15)), 14), m)
                 for m in range(32768, 65536))
    assert result[0] <= 16384
    print(f"reciprocal at most {result[0]}, at m = {result[1]} (clamp above 16384)")

    # The coefficient's amplitude is at most 1024 and the phase table at most 1024
    coefficient = max(abs(part) for ra in range(16) for da in range(8) for ph in range(16)
                      for part in model.coefficient(ra, da, ph))
    assert coefficient <= 2047
    print(f"coefficient part at most {coefficient} (sat12 at 2047)")


# SEARCH


ROWS_GOAL = {(target, cls, part) for target in LANE_TARGETS for cls in range(4) for part in range(2)}
FACTORS_GOAL = {("channel", None, 0), ("channel", None, 1), ("column", None, 0), ("column", None, 1),
                ("factor", None, 0), ("factor", None, 1), ("floor", None, 0), ("mantissa", None, 0),
                ("staged", None, 0), ("staged", None, 1)}


def search(name, seed, candidate, goal, mutants):
    rng = random.Random(seed)
    for draw in range(arguments.draws):
        reports, config = candidate(rng)
        basis, layers = table(config, reports)
        result, events = result_of(basis, layers)
        assert result == model.solve_subband(gen_cases.contents_of(solve_of(basis, layers)[0]),
                                             solve_of(basis, layers)[1], 0), f"{name}: traced model differs"
        if not goal <= events or events & {(target, None, part) for target in UNREACHED for part in range(2)}:
            continue
        left = missed(basis, layers, mutants)
        print(f"{name}: draw {draw} reaches the goal, {len(left)} mutants give the same beats")
        if not left:
            return basis, layers, events
    sys.exit(f"{name}: nothing found in {arguments.draws} draws")


def reach_table(name, events):
    print(f"{name}: reach by lane and part")
    for lanes in SIZES:
        for lane in range(lanes):
            cells = []
            for target in LANE_TARGETS:
                parts = "".join("ri"[part] if any((target, cls, part) in events for cls in range(4)
                                                  if cls % lanes == lane) else "-" for part in range(2))
                cells.append(f"{target} {parts}")
            print(f"  LANES = {lanes} lane {lane}: " + ", ".join(cells))
    outside = sorted({(target, part) for target, where, part in events if where is None})
    print("  outside the lanes: " + ", ".join(f"{target} {'ri'[part]}" for target, part in outside))


def write(path, found):
    with open(path, "w") as handle:
        for name, (basis, layers) in found.items():
            handle.write(f"{name}_BASIS = {basis!r}\n")
            handle.write(f"{name}_LAYERS = (\n")
            for weight, m, window, sci, ref_amp, bitmap, fields in layers:
                handle.write(f"    ({weight}, {m}, {window}, {sci}, {ref_amp}, 0x{bitmap:08X}, \"{fields}\"),\n")
            handle.write(")\n\n")


def main():
    print_maps()
    print_bounds()
    rows = search("rows", 7101, rows_candidate, ROWS_GOAL, list(lane_mutants()))
    factors = search("factors", 7102, factors_candidate, FACTORS_GOAL, list(outside_mutants()))
    reach_table("rows", rows[2])
    reach_table("factors", factors[2])
    write(arguments.out, {"ROWS": rows[:2], "FACTORS": factors[:2]})


if __name__ == "__main__":
    main()
