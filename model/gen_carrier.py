import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case, random_config, random_report
from ullapool_model import Configuration

OP_HOLD_OUTPUT = 0x10

# CARRIER CHANGE
# The hold keeps the first solve in the IDFT, so the queue fills with two solves and the third waits
# in the unpacker's beat buffer while a layer report converts. The load lands in that wait.
HOLD_SOLVE_WAIT = 3000
LOAD_WAIT = 200
CHANGED_CARRIER = 6


class CarrierCase(Case):

    def hold_on(self):
        self.command(OP_HOLD_OUTPUT, 1)
        self.hold_start = self.now

    def hold_off(self):
        cycles = int(self.now - self.hold_start)
        self.command(OP_HOLD_OUTPUT, 0)
        self.model.hold_output(cycles)
        for index in range(self.received, len(self.block_ends)):
            self.block_ends[index] += cycles
        self.array_free += cycles


def run_carrier_change(lanes):
    rng = random.Random(3636)
    case = CarrierCase("carrier_change", lanes)
    case.ring_reset(2)
    case.core_reset(4, known=True)
    case.settle()

    carrier = 5
    first = random_config(rng, carrier, loading=2048)
    case.configure(first)
    for slot in range(16):
        case.report(random_report(rng, slot, carrier))

    # a held solve in the IDFT, then a report and three solves back to back
    case.hold_on()
    case.solve(carrier, 6, range(8))
    case.idle(HOLD_SOLVE_WAIT)
    case.report(random_report(rng, 24, carrier, m=4))
    case.solve(carrier, 1, range(8, 16))
    case.solve(carrier, 1, range(8))
    case.solve(carrier, 1, range(8, 16))
    case.idle(LOAD_WAIT)

    # The model cannot tell which set a solve takes when the load lands in it, so the new set differs
    # from the first in its carrier alone and every block is the same under either.
    second = Configuration(carrier=CHANGED_CARRIER, f0=first.f0, step=first.step, loading=first.loading,
                           weights=first.weights)
    case.configure(second, during_solve=True)
    case.hold_off()
    case.end()
    return case
