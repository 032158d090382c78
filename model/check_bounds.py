import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ullapool_model as model
from ullapool_model import rhe

failures = []


def expect(name, found, wanted):
    if found != wanted:
        failures.append(f"{name}: {found}, expected {wanted}")
    else:
        print(f"{name}: {found}")


# COEFFICIENTS
coefficients = {(1024, 0)}
raw_parts = []
for ref_amp in range(16):
    for diff_amp in range(8):
        amp = model.amplitude(ref_amp, diff_amp)
        for phase in range(16):
            raw = (rhe(amp * model.C16[phase], 10), rhe(amp * model.S16[phase], 10))
            raw_parts += raw
            coefficients.add(raw)
expect("coefficient part range", (min(raw_parts), max(raw_parts)), (-1024, 1024))


# IDFT
# The fields of a port are free for each basis vector, so the largest sum is the sum of the
# largest terms
def twiddles(f, window, m):
    return [model.twiddle(f, (window + b) % 64) for b in range(m)]


term_parts = [part for c in coefficients for t in range(64) for part in model.cmul(c, model.twiddle(1, t))]
expect("largest part of c W", max(abs(part) for part in term_parts), 16777442)

least_positive = {}
least_negative = {}
for m in range(1, 5):
    highest = 0
    lowest = 0
    for f in range(64):
        for window in range(64):
            products = [[model.cmul(c, w) for c in coefficients] for w in twiddles(f, window, m)]
            for part in range(2):
                highest = max(highest, sum(max(p[part] for p in terms) for terms in products))
                lowest = min(lowest, sum(min(p[part] for p in terms) for terms in products))
    least_positive[m] = next((w for w in range(1 << 16) if rhe(w * highest, 26) > 32767), None)
    least_negative[m] = next((w for w in range(1 << 16) if rhe(w * lowest, 26) < -32768), None)
expect("least weight that saturates H above", least_positive, {1: None, 2: 65535, 3: 43690, 4: 32768})
expect("least weight that saturates H below", least_negative, {1: None, 2: None, 3: 43691, 4: 32769})


# GRAM
part_term = 2 * (1 << 15) ** 2
gram_sum = 8 * part_term
expect("Gram sum within 40 bits", gram_sum <= (1 << 39) - 1, True)
off_diagonal = rhe(gram_sum, 4)
diagonal = off_diagonal + 65535 * 256
expect("largest A_ij", off_diagonal, 1 << 30)
expect("largest A_ii", diagonal, (1 << 30) + (1 << 24) - 256)
expect("A within 32 bits", diagonal <= (1 << 31) - 1, True)


# RECIPROCAL
# The Newton result for every mantissa, with the mantissa clamp's window for each exponent
newton = {}
for mantissa in range(1 << 15, 1 << 16):
    seed = model.SEED[(mantissa >> 6) % 512]
    newton[mantissa] = rhe(seed * (32768 - rhe(mantissa * seed, 15)), 14)
expect("Newton result range", (min(newton.values()), max(newton.values())), (8192, 16384))
expect("mantissas with r = 16384", [m for m, r in newton.items() if r == 16384], [32768, 32769])

windows = {}
for n in range(16, 31):
    first = (1 << (n + 1)) - (1 << (n - 16))
    edges = (rhe(first - 1, n - 15), rhe(first, n - 15), rhe((1 << (n + 1)) - 1, n - 15), rhe(1 << n, n - 15))
    windows[n] = edges == (65535, 65536, 65536, 32768)
expect("mantissa clamp windows", all(windows.values()), True)
expect("largest pivot below the window of n = 30", diagonal < (1 << 31) - (1 << 14), True)


# OUTPUT
# rhe is monotonic, so the ends of each exponent's range decide the staging clamp
staging = {}
for e_row in range(16):
    top = (1 << (23 - e_row)) - 1 if e_row < 15 else 255
    bottom = -(1 << (23 - e_row)) if e_row < 15 else -256
    clamped_from = next((v for v in range(max(0, top - 256), top + 1) if rhe(v, 8 - e_row) > 32767), None)
    staging[e_row] = (clamped_from, rhe(bottom, 8 - e_row) >= -32768)
wanted = {e: ((1 << (23 - e)) - (1 << (7 - e)) if e < 8 else None, True) for e in range(16)}
expect("first staged part that saturates, per row exponent", staging, wanted)

alignment = [rhe(v, shift) for shift in range(1, 16) for v in (-32768, 32767)]
expect("aligned part range", (min(alignment), max(alignment)), (-16384, 16384))

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print("bounds hold")
