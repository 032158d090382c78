import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case, random_config

CARRIER = 3
OTHER_CARRIER = 4
STRAY_BEATS = 4


def run_stray_entries(lanes):
    rng = random.Random(1717)
    case = Case("stray_entries", lanes)
    case.ring_reset(2)
    case.core_reset(4, known=True)
    case.settle()
    case.configure(random_config(rng, CARRIER))

    # A beat enters the buffer entry given by the beats taken since the core reset, modulo 4. The solve
    # of another carrier takes entry 0 and raises no flag, so the strays take entries 1, 2, 3 and 0, and
    # each capture reads the framing flag of one stray alone.
    case.solve(OTHER_CARRIER, 1, range(8))
    for stray in range(STRAY_BEATS):
        case.beat(False, stray % 2 == 0, rng.getrandbits(64))
        case.capture()
    case.end()
    return case
