import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case, random_report, random_weights, search, subbands
import ullapool_model as model
from ullapool_model import Configuration

# LAST PASS
# At three lanes the substitution's last pass holds one row pair, and a zero-weight layer in an odd
# position gives rows of 0 with its pivot at the floor. Nothing saturates, so the capture reads the
# pivot flag alone. The patched model's clip list is asserted empty where it exists.
# Every report holds ports 26 to 29, the row pairs of lanes 1 and 2 in the fifth pass at three lanes,
# so that a lane which runs the last pass on those words meets values other than 0.
ZERO_LAYERS = (1, 3, 5)
FIFTH_PASS_PORTS = (26, 27, 28, 29)


def zero_weight(rng, carrier, layer):
    weights = list(random_weights(rng, 8000, 28000))
    weights[layer] = 0
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                           weights=tuple(weights))
    others = [port for port in range(model.PORTS) if port not in FIFTH_PASS_PORTS]
    reports = [random_report(rng, slot, carrier, ports=list(FIFTH_PASS_PORTS) + rng.sample(others, 4))
               for slot in range(model.LAYERS)]
    return reports, config


def run_last_pass(lanes):
    # In about half the draws the idle lanes stay in range, so the seed is one whose three solves each
    # set the flag when those lanes are not masked
    rng = random.Random(3604)
    case = Case("last_pass", lanes)
    case.ring_reset(2)
    case.core_reset(4, known=True)
    case.settle()

    carrier = 3
    for layer in ZERO_LAYERS:
        reports, config = search(rng, lambda rng: zero_weight(rng, carrier, layer),
                                 lambda r, c: subbands(r, c, 1)[0][2] == [(layer, 0)])
        result = subbands(reports, config, 1)[0]
        assert len(result) < 7 or not result[6], f"last_pass: layer {layer} clips in the model"
        case.configure(config)
        for report in reports:
            case.report(report)
        case.solve(carrier, 1, range(model.LAYERS))
        case.wait_blocks()
        case.capture()
    case.end()
    return case
