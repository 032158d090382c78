import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case, random_config, random_report

OP_HOLD_OUTPUT = 0x10

# HOLDS
# A hold starts a few beats into a block, so that the block stays on the port while the next one is
# staged and the array finishes the first pass of the one after that. It has to outlast a subband and a
# first pass, which is about 1,420 cycles at four lanes and 2,500 at two.
HOLD_BEAT = 8
SHORT_HOLD = 1500
LONG_HOLD = 2900
RESET_CYCLES = 8


class HoldCase(Case):

    def hold_output(self, cycles, reset=None):
        # With reset, a core reset of that many cycles ends the hold before pc_out_ready rises
        self.command(OP_HOLD_OUTPUT, 1)
        self.idle(cycles)
        if reset is None:
            # The beat before the hold has just left, so the port is empty at the first held edge
            self.model.hold_output(cycles - 1)
            for index in range(self.received, len(self.block_ends)):
                self.block_ends[index] += cycles
            self.array_free += cycles
        else:
            self.core_reset(reset, known=True)
        self.command(OP_HOLD_OUTPUT, 0)


def run_drain(lanes):
    rng = random.Random(1313)
    case = HoldCase("drain", lanes, check_wait=True)
    case.ring_reset(2)
    case.core_reset(4, known=True)
    case.settle()

    carrier = 6
    case.configure(random_config(rng, carrier, loading=2048))
    for slot in range(16):
        case.report(random_report(rng, slot, carrier))

    # short hold on block 1, long hold on block 3
    case.solve(carrier, 6, range(8))
    case.wait_blocks(1)
    case.wait_beats(HOLD_BEAT)
    case.hold_output(SHORT_HOLD)
    case.wait_blocks(3)
    case.wait_beats(HOLD_BEAT)
    case.hold_output(LONG_HOLD)
    case.wait_blocks()
    case.capture()

    # a core reset while the first pass waits
    case.solve(carrier, 4, range(8, 16))
    case.wait_beats(HOLD_BEAT)
    case.hold_output(LONG_HOLD, reset=RESET_CYCLES)
    case.settle()
    for slot in range(8):
        case.report(random_report(rng, slot, carrier))
    case.solve(carrier, 2, range(8))
    case.end()
    return case
