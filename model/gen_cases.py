import argparse
import importlib
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ullapool_model as model
from ullapool_model import Configuration, Report, solve_word

OP_END = 0x00
OP_BEAT = 0x01
OP_RING_BYTE = 0x02
OP_RING_LOAD = 0x03
OP_RING_CAPTURE = 0x04
OP_IDLE = 0x05
OP_WAIT_BLOCKS = 0x06
OP_CORE_RESET = 0x07
OP_RING_RESET = 0x08
OP_WAIT_RING_SETTLE = 0x09
OP_CUT = 0x0A
OP_BEAT_AT_RESET = 0x0B
OP_WAIT_BEATS = 0x0C
OP_RESET_LATER = 0x0D
OP_BEAT_AT_RELEASE = 0x0E
OP_SCAN_MODE = 0x0F

RING_CYCLE = 8.5                     # core cycles in a ring cycle, rounded up
IDFT_CYCLES = 330
STREAM_CYCLES = 128
FLAG_SETTLE = 32                     # core cycles between the last beat and a capture
LOCK_WINDOW = 700                    # core cycles in which a fresh solve surely holds its locks
STALL_CYCLES = 1000
RESET_SWEEP_FIRST = 494              # core cycles from a solve to the first reset of the sweep
RESET_SWEEP_STEPS = 24

FULL = 0xFF


# CASE BUILDER

class Case:
    """Commands for the bench and the model's answer to them.

    The model has no clock, so the builder decides when the IDFT is surely
    done with a solve, from the blocks that the sink has taken. It refuses a
    sequence whose outcome would depend on timing.
    """

    def __init__(self, name, lanes, check_wait=False, stall=False):
        self.name = name
        self.model = model.Ullapool(lanes)
        self.subband_cycles = 3200 / lanes + 250
        self.check_wait = check_wait
        self.stall = stall
        self.commands = []
        self.status = []
        self.received = 0
        self.block_ends = []         # estimated cycle at which each listed block has left
        self.spans = {}              # tag: first and last block index
        self.accepted_at = {}
        self.now = 0.0
        self.array_free = 0.0
        self.counting_lost = False
        self.beats = 0
        self.known = 0

    # COMMANDS

    def command(self, op, argument=0):
        self.commands.append(op << 88 | argument)

    def ring_bytes(self, values):
        for value in values:
            self.command(OP_RING_BYTE, value & 0xFF)
            self.model.ring_byte(value)
        self.now += RING_CYCLE * len(values)

    def segment(self, segment):
        self.ring_bytes(list(reversed(segment)))

    def load(self, during_solve=False):
        self.command(OP_RING_LOAD)
        self.now += RING_CYCLE
        if self.model.queue and self.model.segment[0] == 0xA5:
            # A queued solve takes the shadow set when the IDFT reaches it
            assert during_solve, f"{self.name}: ring load with a queued solve"
            first = self.listed()
            start = self.block_ends[first - 2] - STREAM_CYCLES if first >= 2 else self.now
            assert start - self.now > 1000, f"{self.name}: ring load too close to the next solve"
        self.model.ring_load()
        self.after_model()

    def settle(self):
        self.command(OP_WAIT_RING_SETTLE)
        self.model.ring_idle(40)
        self.now += 40 * RING_CYCLE

    def configure(self, config, during_solve=False):
        self.segment(config.segment())
        self.load(during_solve)
        self.settle()

    def idle(self, cycles):
        self.command(OP_IDLE, cycles)
        self.model.ring_idle(int(cycles // RING_CYCLE))
        self.now += cycles

    def beat(self, first, last, data):
        self.command(OP_BEAT, int(first) << 65 | int(last) << 64 | data)
        self.model.beat(first, last, data)
        self.now += 1
        self.beats += 1
        self.after_model()

    def beat_at_reset(self, first, last, data):
        self.command(OP_BEAT_AT_RESET, int(first) << 65 | int(last) << 64 | data)
        self.beats += 1

    def send(self, words, first=True, last=True):
        for k, word in enumerate(words):
            self.beat(first and k == 0, last and k == len(words) - 1, word)

    def report(self, report, count=None):
        slot = report.slot
        if slot in self.model.locked_slots() and self.model.acts_on(report.carrier):
            assert self.surely_locked(self.locking_solve(slot)), f"{self.name}: slot {slot} may be unlocked"
        words = report.beats()
        self.send(words[:count], last=count is None)

    def cut(self):
        self.command(OP_CUT)
        self.now += 1

    def solve(self, carrier, count, slots):
        tags = self.model.next_tag
        self.beat(True, True, solve_word(carrier, count, slots))
        if self.model.next_tag != tags:
            self.accepted_at[tags] = self.now
            return tags
        return None

    def wait_blocks(self, total=None):
        assert not self.counting_lost, f"{self.name}: block count unknown after a reset"
        if total is None:
            total = self.listed() + sum(solve.count for solve in self.model.queue)
        self.command(OP_WAIT_BLOCKS, total)
        while self.received < total:
            step = min(total, self.listed()) - self.received
            assert step > 0, f"{self.name}: waiting for blocks that no solve gives"
            self.model.deliver(step)
            self.received += step
            self.release()
        self.now = max(self.now, self.block_ends[total - 1] if total else 0)

    def wait_idle(self):
        # Used where a reset has dropped blocks, because the sink's count is then uncertain
        end = max(self.block_ends[self.received:], default=self.now)
        cycles = int(2 * (end - self.now)) + 2000
        self.idle(cycles)
        while self.model.pending or self.model.running:
            step = len(self.model.pending)
            self.model.deliver(step)
            self.received += step
            self.release()

    def capture(self, exact_queue=False, settle=True):
        assert not any(block.pivots for block in self.model.pending), \
            f"{self.name}: capture while a clamped subband is due"
        if exact_queue:
            assert self.model.running is None or self.surely_locked(self.model.running)
        if settle:
            self.idle(FLAG_SETTLE)
        busy = bool(self.model.pending or self.model.running or self.model.queue)
        taken = self.model.ring_quiet == 0
        value = self.model.ring_capture()
        self.model.ring_idle(10)
        for _ in range(model.SEGMENT_BYTES):
            self.model.ring_byte(0)
        mask = [FULL] * model.SEGMENT_BYTES
        if taken and not self.check_wait:
            mask[6] = mask[7] = 0
        if taken and busy and not exact_queue:
            mask[3] = mask[4] = mask[5] = 0
        self.command(OP_RING_CAPTURE, len(self.status))
        self.status.append((value, mask))
        self.now += 37 * RING_CYCLE

    def core_reset(self, cycles, at_reset=None, at_release=None, known=False):
        # With known, every listed block is taken as received or dropped, as after a reset mid-block
        if at_reset is not None:
            self.beat_at_reset(*at_reset)
        if at_release is not None:
            self.command(OP_BEAT_AT_RELEASE, int(at_release[0]) << 65 | int(at_release[1]) << 64 | at_release[2])
            self.beats += 1
        self.command(OP_CORE_RESET, (self.model.next_tag - 1) << 32 | cycles)
        if cycles == 0 and self.model.scan_mode:
            self.model.core_reset(pulse=True)
        else:
            self.after_core_reset(known)
        self.now += cycles + model.PORT_RUN_EDGE
        if at_release is not None:
            self.model.beat(*at_release)
            self.now += 1

    def after_core_reset(self, known):
        if known:
            self.received = self.listed()
        elif self.model.pending:
            self.counting_lost = True
        self.model.core_reset()
        self.block_ends = self.block_ends[:self.received]
        self.array_free = self.now

    def ring_reset(self, cycles, access_at_release=False):
        self.command(OP_RING_RESET, int(access_at_release) << 32 | cycles)
        self.model.ring_reset()
        if not access_at_release:
            self.model.ring_idle(model.RING_RUN_EDGE + 1)
        self.now += (cycles + model.RING_RUN_EDGE + 2) * RING_CYCLE

    def reset_later(self, cycles, delay, ring=False):
        # The bench starts the reset and goes on with the next commands, so nothing after it may depend on its timing
        tag = self.model.next_tag - 1
        self.command(OP_RESET_LATER, delay << 48 | int(ring) << 40 | tag << 32 | cycles)
        if ring:
            self.model.ring_reset()
            self.model.ring_idle(model.RING_RUN_EDGE)
        else:
            self.after_core_reset(known=not self.model.pending)

    def scan_mode(self, level):
        self.command(OP_SCAN_MODE, int(level))
        self.model.scan_mode = level
        self.now += 1

    def wait_beats(self, beats):
        # Waits for a beat of the next block, so a reset after it meets the stream
        self.command(OP_WAIT_BEATS, self.received * model.BLOCK_BEATS + beats)
        start = self.block_ends[self.received] - STREAM_CYCLES
        self.now = max(self.now, start + 2 * beats)

    def end(self):
        if self.counting_lost:
            self.wait_idle()
        else:
            self.wait_blocks()
        self.capture()
        self.command(OP_END)

    # SCHEDULE

    def listed(self):
        return self.received + len(self.model.pending)

    def after_model(self):
        # Blocks of a solve that the IDFT has just taken
        new = len(self.model.expected) - self.known
        if new == 0:
            return
        self.known = len(self.model.expected)
        tag = self.model.expected[-1].tag
        first = len(self.block_ends)
        self.spans[tag] = (first, first + new - 1)
        for _ in range(new):
            ready = max(self.array_free, self.accepted_at.get(tag, self.now) + IDFT_CYCLES)
            self.array_free = ready + self.subband_cycles
            if self.stall and len(self.block_ends) == 1:
                self.array_free += STALL_CYCLES
            self.block_ends.append(self.array_free + STREAM_CYCLES)

    def surely_locked(self, solve):
        # The third subband waits for the first buffer, so the IDFT holds such a solve well past the window
        return solve.count >= 3 and self.now - self.accepted_at[solve.tag] < LOCK_WINDOW

    def locking_solve(self, slot):
        for solve in [self.model.running] + self.model.queue:
            if solve is not None and slot in solve.slots:
                return solve
        return None

    def release(self):
        while self.model.running is not None:
            first, last = self.spans[self.model.running.tag]
            if self.received < max(last, first + 1):
                return
            self.model.idft_done()
            self.after_model()

    # FILES

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "commands.hex"), "w") as handle:
            for value in self.commands:
                handle.write(f"{value:024x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for block in self.model.expected:
                for b, data in enumerate(block.beats):
                    last = int(b == model.BLOCK_BEATS - 1)
                    handle.write(f"{block.tag << 136 | last << 132 | block.exponent << 128 | data:036x}\n")
            handle.write(f"{0xFF << 136:036x}\n")
        with open(os.path.join(folder, "status.hex"), "w") as values, \
                open(os.path.join(folder, "status_mask.hex"), "w") as masks:
            for value, mask in self.status:
                values.write(f"{pack_bytes(value):048x}\n")
                masks.write(f"{pack_bytes(mask):048x}\n")

    def summary(self):
        return (len(self.commands), self.beats, len(self.model.expected),
                len(self.model.expected) * model.BLOCK_BEATS, len(self.status), int(self.now))


def pack_bytes(values):
    return sum(value << (8 * k) for k, value in enumerate(values))


# INPUTS

def random_report(rng, slot, carrier, m=None, ref_amps=(0, 8), ports=None, diff_amps=(0, 7)):
    m = m or rng.randint(1, 4)
    ports = ports or rng.sample(range(model.PORTS), 8)
    fields = [rng.randrange(16) << 3 | rng.randint(*diff_amps) for _ in range(8 * m)]
    return Report(carrier=carrier, slot=slot, m=m, window=rng.randrange(64), sci=rng.randrange(8 * m),
                  ref_amp=rng.randint(*ref_amps), bitmap=sum(1 << port for port in ports), fields=fields)


def random_weights(rng, low=8192, high=24576):
    return tuple(rng.randint(low, high) for _ in range(model.LAYERS))


def random_config(rng, carrier, loading=None):
    return Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4),
                         loading=rng.randint(256, 8192) if loading is None else loading,
                         weights=random_weights(rng))


def contents_of(reports):
    return [model.unpack_report(report.beats()) for report in reports]


def subbands(reports, config, count):
    return [model.solve_subband(contents_of(reports), config, s) for s in range(count)]


def search(rng, candidate, accept, tries=2000):
    for _ in range(tries):
        found = candidate(rng)
        if accept(*found):
            return found
    raise RuntimeError("no candidate found")


def with_slot(report, slot):
    return Report(**{**report.__dict__, "slot": slot})


def directed(module, function):
    # The directed generators build on this module's Case, so they are imported when their run is made
    def run(lanes):
        return getattr(importlib.import_module(module), function)(lanes)
    return run


# RUNS

def run_workload(lanes):
    rng = random.Random(101)
    case = Case("workload", lanes, check_wait=True)
    case.configure(random_config(rng, carrier=4, loading=1024))
    case.capture()
    for slot in range(16):
        case.report(random_report(rng, slot, 4))
    case.solve(4, 12, range(0, 8))
    case.solve(4, 12, range(8, 16))
    case.end()
    return case


def run_ready_sweep(lanes):
    rng = random.Random(202)
    case = Case("ready_sweep", lanes)
    case.configure(random_config(rng, carrier=0, loading=2048))

    # message k loses a beat at position k % 5, so it needs that many beats after its header
    for slot in range(24):
        needed = max(1, slot % 5)
        case.report(random_report(rng, slot, 0, m=rng.randint(needed, 4)))
    case.solve(0, 4, range(0, 8))
    case.solve(0, 4, range(8, 16))
    case.wait_blocks()
    case.solve(0, 2, range(16, 24))
    case.end()
    return case


def run_locked(lanes):
    rng = random.Random(303)
    case = Case("locked", lanes)
    old = Configuration(carrier=3, f0=10, step=0, loading=512, weights=random_weights(rng))
    new = Configuration(carrier=3, f0=41, step=2, loading=6000, weights=random_weights(rng, 4096, 30000))
    case.configure(old)
    for slot in range(16):
        case.report(random_report(rng, slot, 3))

    # reports for a running and a queued solve are dropped
    case.solve(3, 3, range(0, 8))
    case.solve(3, 3, range(8, 16))
    case.report(random_report(rng, 2, 3))
    case.report(random_report(rng, 9, 3))
    case.capture(exact_queue=True)

    # solve 2 takes the new set, solve 1 keeps the old one to its last subband
    case.configure(new, during_solve=True)
    case.wait_blocks(3)
    case.report(random_report(rng, 2, 3))
    case.wait_blocks(6)
    case.capture()

    # slot 9 kept its contents, slot 2 took the report sent after solve 1
    case.solve(3, 1, [2, 9, 0, 1, 3, 4, 5, 6])
    case.end()
    return case


def small_rows(rng, carrier, first_slot):
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=16384,
                           weights=random_weights(rng, 128, 512))
    reports = [random_report(rng, first_slot + slot, carrier, ref_amps=(11, 14)) for slot in range(8)]
    return reports, config


def spread_rows(rng, carrier, first_slot):
    weights = tuple(65535 >> (2 * layer) for layer in range(model.LAYERS))
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=512,
                           weights=weights)
    reports = [random_report(rng, first_slot + layer, carrier, ports=[(4 * layer + k) % 32 for k in range(8)])
               for layer in range(model.LAYERS)]
    return reports, config


def large_rows(rng, carrier, first_slot):
    config = Configuration(carrier=carrier, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                           weights=random_weights(rng, 100, 250))
    reports = [random_report(rng, first_slot + slot, carrier, ref_amps=(0, 2)) for slot in range(8)]
    return reports, config


def run_exponents(lanes):
    rng = random.Random(404)
    case = Case("exponents", lanes)

    def accept_small(reports, config):
        results = subbands(reports, config, 2)
        return all(13 <= r[0] < 15 and not r[2] for r in results)

    def accept_spread(reports, config):
        results = subbands(reports, config, 2)
        return all(max(r[1]) - min(r[1]) >= 8 and len(set(r[1])) >= 7 and not r[2] for r in results)

    def accept_large(reports, config):
        result = subbands(reports, config, 1)[0]
        return result[0] == 0 and not result[2]

    for make, accept, count in ((lambda rng: small_rows(rng, 5, 0), accept_small, 2),
                                (lambda rng: spread_rows(rng, 5, 8), accept_spread, 2),
                                (lambda rng: large_rows(rng, 5, 16), accept_large, 1)):
        reports, config = search(rng, make, accept)
        case.configure(config)
        for report in reports:
            case.report(report)
        case.solve(5, count, [report.slot for report in reports])
        case.wait_blocks()
        case.capture()
    case.end()
    return case


def run_core_reset(lanes):
    rng = random.Random(505)
    case = Case("core_reset", lanes)
    config = random_config(rng, carrier=1)
    case.configure(config)
    for slot in range(16):
        case.report(random_report(rng, slot, 1))

    # a format flag for the reset to clear
    case.send([1 << 2 | 2 | 1 << 10])

    # the first complete message after an idle reset is used
    case.core_reset(10)
    case.settle()
    for slot in range(8):
        case.report(random_report(rng, slot, 1))
    case.solve(1, 1, range(8))
    case.wait_blocks()
    case.capture()

    # four cycles of reset, and the ring resends its set by itself
    case.core_reset(4)
    case.settle()
    for slot in range(8):
        case.report(random_report(rng, slot, 1))
    case.solve(1, 2, range(8))
    case.wait_blocks()
    case.capture()

    # reset in mid-traffic, a beat at the first edge of reset and one in the first cycle after it
    for slot in range(8, 16):
        case.report(random_report(rng, slot, 1))
    case.solve(1, 3, range(8, 16))
    case.wait_blocks(case.received + 1)
    words = random_report(rng, 20, 1, m=4).beats()
    case.send(words[:2], last=False)
    case.core_reset(16, at_reset=(False, False, words[2]))
    case.beat(False, False, words[3])
    case.beat(False, True, words[4])
    case.settle()
    for slot in range(8):
        case.report(random_report(rng, slot, 1))
    case.solve(1, 1, range(8))
    case.end()
    return case


def run_mid_reset(lanes):
    rng = random.Random(1212)
    case = Case("mid_reset", lanes)
    case.configure(random_config(rng, carrier=3))
    case.capture()

    # core reset in report traffic, a beat at its first edge and one waiting at its release
    for slot in range(8):
        case.report(random_report(rng, slot, 3))
    words = random_report(rng, 20, 3, m=4).beats()
    case.send(words[:2], last=False)
    case.core_reset(6, at_reset=(False, False, words[2]), at_release=(False, False, words[3]))
    case.beat(False, True, words[4])
    case.settle()
    case.capture()

    # one-cycle core resets across the end of the second fill, while the array solves the first subband
    for offset in range(RESET_SWEEP_FIRST, RESET_SWEEP_FIRST + 3 * RESET_SWEEP_STEPS, 3):
        for slot in range(8):
            case.report(random_report(rng, slot, 3))
        case.idle(64)
        case.solve(3, 3, range(8))
        case.idle(offset)
        case.core_reset(1, known=True)
        case.settle()
        case.idle(2000)
    for slot in range(8):
        case.report(random_report(rng, slot, 3))
    case.solve(3, 2, range(8))
    case.wait_blocks()

    # a core reset pulse between two clk edges, while a block leaves under random pc_out_ready
    case.solve(3, 2, range(8))
    case.wait_beats(20)
    case.core_reset(0, known=True)
    case.settle()
    case.capture()

    # core reset while a new set is shifted in
    case.reset_later(8, 20)
    case.configure(random_config(rng, carrier=3))
    case.capture()

    # ring resets in report traffic, then in a solve while its first block leaves
    case.reset_later(3, 1, ring=True)
    for slot in range(8, 16):
        case.report(random_report(rng, slot, 3))
    case.solve(3, 2, range(8, 16))
    case.wait_beats(30)
    case.reset_later(2, 0, ring=True)
    case.wait_blocks()

    # ring reset in a shift, then a whole set
    case.reset_later(2, 6, ring=True)
    config = random_config(rng, carrier=3)
    case.segment(config.segment())
    case.configure(config)
    case.capture()

    # a capture and a load at the first ring edge after a ring reset are ignored
    case.beat(False, True, 0x55)
    case.ring_reset(2, access_at_release=True)
    case.capture(settle=False)
    case.capture()
    case.ring_reset(2, access_at_release=True)
    case.load()
    case.capture()

    # scan mode: the first edge after a release runs, and a pulse between edges does nothing
    case.scan_mode(True)
    case.core_reset(2, at_release=(False, False, 0x1234))
    case.configure(random_config(rng, carrier=3))
    for slot in range(8, 16):
        case.report(random_report(rng, slot, 3))
    case.beat(False, True, 0x66)
    case.core_reset(0)
    case.ring_reset(2, access_at_release=True)
    case.capture(settle=False)
    case.scan_mode(False)

    # bytes at the first ring edges after a release, then a set that is used
    case.ring_reset(2, access_at_release=True)
    case.ring_bytes([0x3C, 0xC3])
    case.configure(random_config(rng, carrier=3))
    case.solve(3, 1, range(8, 16))
    case.end()
    return case


def run_ring_reset(lanes):
    rng = random.Random(606)
    case = Case("ring_reset", lanes)
    case.configure(random_config(rng, carrier=6))
    for slot in range(8):
        case.report(random_report(rng, slot, 6))

    # the core keeps its sets through a ring reset
    case.solve(6, 3, range(8))
    case.ring_reset(3)
    case.wait_blocks()
    case.capture()
    for slot in range(8, 16):
        case.report(random_report(rng, slot, 6))
    case.solve(6, 1, range(8, 16))
    case.wait_blocks()

    # the ring holds no set after its reset, so a core reset leaves the core unconfigured
    case.core_reset(8)
    case.settle()
    for slot in range(8):
        case.report(random_report(rng, slot, 6))
    case.solve(6, 1, range(8))
    case.beat(False, True, 0)
    case.idle(3000)
    case.capture()

    case.configure(random_config(rng, carrier=6))
    for slot in range(8):
        case.report(random_report(rng, slot, 6))
    case.solve(6, 2, range(8))
    case.end()
    return case


def run_invalid(lanes):
    rng = random.Random(707)
    case = Case("invalid", lanes)
    case.configure(random_config(rng, carrier=7))
    for slot in range(13):
        case.report(random_report(rng, slot, 7))

    # invalid slot, repeated slot, count 0 and 39
    for slots, count in (([20, 0, 1, 2, 3, 4, 5, 6], 1), ([0, 1, 2, 3, 4, 5, 6, 0], 1),
                         (range(8), 0), (range(8), 39)):
        case.solve(7, count, slots)
        case.capture()

    # a report cut two beats short leaves its slot invalid
    case.report(random_report(rng, 3, 7, m=4), count=3)
    case.cut()
    case.report(random_report(rng, 12, 7))
    case.capture()
    case.solve(7, 1, range(8))
    case.capture()

    # last flag early, and a beat outside any message
    case.send(random_report(rng, 5, 7, m=3).beats()[:3])
    case.capture()
    case.beat(False, True, 0x1234)
    case.capture()

    # a report that loses its last beat upstream, then a one-beat solve
    case.report(random_report(rng, 4, 7, m=2), count=2)
    case.cut()
    case.solve(7, 2, [0, 1, 2, 6, 7, 8, 9, 12])
    case.capture()
    case.report(random_report(rng, 4, 7, m=2), count=1)
    case.cut()
    case.solve(7, 1, [4, 0, 1, 2, 6, 7, 8, 9])
    case.wait_blocks()
    case.capture()

    # format checks, each to a slot that holds nothing
    for kind in (2, 3):
        case.send([kind | 7 << 2 | 20 << 5 | 1 << 10])
    case.report(random_report(rng, 21, 7, ports=list(range(7))))
    case.report(random_report(rng, 22, 7, ports=list(range(9))))
    case.report(Report(**{**random_report(rng, 23, 7, m=2).__dict__, "sci": 16}))
    case.capture()
    case.solve(7, 1, [21, 0, 1, 2, 6, 7, 8, 9])
    case.capture()

    # a wrong beats field, framed by its basis count, so last comes before the header's count
    case.report(Report(**{**random_report(rng, 24, 7, m=1).__dict__, "beats_field": 4}))
    case.capture()

    # the cut slots take clean reports again
    for slot in (3, 4, 5):
        case.report(random_report(rng, slot, 7))
    case.solve(7, 1, [3, 4, 5, 0, 1, 2, 6, 7])
    case.end()
    return case


def run_pivot(lanes):
    rng = random.Random(808)
    case = Case("pivot", lanes)

    def zero_weight(rng):
        weights = list(random_weights(rng))
        weights[3] = 0
        config = Configuration(carrier=2, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                               weights=tuple(weights))
        return [random_report(rng, slot, 2) for slot in range(8)], config

    def duplicate(rng, equal=True):
        weights = [16384] * 8 if equal else list(random_weights(rng, 2000, 40000))
        config = Configuration(carrier=2, f0=rng.randrange(64), step=rng.randrange(4), loading=0,
                               weights=tuple(weights))
        reports = [random_report(rng, 8 + slot, 2) for slot in range(8)]
        reports[1] = with_slot(reports[0], 16 if equal else 17)
        return reports, config

    def healthy(rng):
        config = random_config(rng, carrier=2, loading=2048)
        return [random_report(rng, 24 + slot, 2) for slot in range(8)], config

    def clamps(reports, config):
        return subbands(reports, config, 1)[0][2]

    cases = (
        (zero_weight, lambda r, c: clamps(r, c) == [(3, 0)]),
        (duplicate, lambda r, c: clamps(r, c) == [(1, 0)]),
        (lambda rng: duplicate(rng, equal=False),
         lambda r, c: len(clamps(r, c)) == 1 and -5000 < clamps(r, c)[0][1] < 0),
        (healthy, lambda r, c: not clamps(r, c)),
    )
    for make, accept in cases:
        reports, config = search(rng, make, accept)
        case.configure(config)
        for report in reports:
            case.report(report)
        case.solve(2, 1, [report.slot for report in reports])
        case.wait_blocks()
        case.capture()
    case.end()
    return case


def run_stall(lanes):
    rng = random.Random(909)
    case = Case("stall", lanes, stall=True)
    large, large_config = search(rng, lambda rng: large_rows(rng, 0, 0),
                                 lambda r, c: all(x[0] <= 1 and not x[2] for x in subbands(r, c, 2)))
    small, small_config = search(rng, lambda rng: small_rows(rng, 0, 8),
                                 lambda r, c: all(x[0] >= 13 and not x[2] for x in subbands(r, c, 2)))
    case.configure(large_config)
    for report in large + small:
        case.report(report)

    # the bench stalls the port after 10 beats of the second block, while the third is staged
    case.solve(0, 2, range(0, 8))
    case.configure(small_config)
    case.solve(0, 2, range(8, 16))
    case.end()
    return case


def run_ring(lanes):
    rng = random.Random(1010)
    case = Case("ring", lanes)
    first = random_config(rng, carrier=2)
    second = random_config(rng, carrier=5)
    case.configure(first)
    for slot in range(8):
        case.report(random_report(rng, slot, 2))

    # other carriers are repeated and ignored, with no flag
    case.report(random_report(rng, 8, 5))
    case.report(random_report(rng, 9, 5, ports=list(range(5))))
    case.solve(5, 1, range(8))
    case.capture()
    case.solve(2, 1, [8, 1, 2, 3, 4, 5, 6, 7])
    case.capture()

    # a segment shifted by one byte is refused and the set is kept
    case.ring_bytes(list(reversed(second.segment()))[:23])
    case.load()
    case.settle()
    case.capture()
    case.solve(2, 1, range(8))
    case.wait_blocks()

    # a new carrier
    case.configure(second)
    for slot in range(8, 16):
        case.report(random_report(rng, slot, 5))
    case.report(random_report(rng, 16, 2, ports=list(range(3))))
    case.solve(2, 1, range(8))
    case.solve(5, 2, range(8, 16))
    case.wait_blocks()
    case.capture()

    # a load straight after a capture is refused
    case.load()
    case.settle()
    case.capture()
    case.solve(5, 1, range(8))
    case.end()
    return case


def run_random(lanes):
    rng = random.Random(1111)
    case = Case("random", lanes)
    carrier = rng.randrange(8)
    case.configure(random_config(rng, carrier))
    uncertain = set()

    def free_slot(carrier):
        locked = case.model.locked_slots() if case.model.acts_on(carrier) else set()
        return rng.choice([slot for slot in range(model.SLOTS) if slot not in locked])

    def certain_valid():
        return [slot for slot in range(model.SLOTS) if case.model.valid[slot] and slot not in uncertain]

    def clean_report(carrier):
        slot = free_slot(carrier)
        case.report(random_report(rng, slot, carrier))
        if case.model.acts_on(carrier):
            uncertain.discard(slot)

    for round_index in range(6):
        if round_index in (2, 4) or round_index and rng.random() < 0.4:
            carrier = rng.randrange(8)
            case.configure(random_config(rng, carrier))
        solves = 0
        for _ in range(rng.randint(12, 20)):
            other = rng.choice([c for c in range(8) if c != carrier])
            message_carrier = other if rng.random() < 0.15 else carrier
            kind = rng.choices(["report", "solve", "bad_solve", "format", "cut", "stray"],
                               [50, 20, 8, 7, 10, 5])[0]
            if kind == "report":
                clean_report(message_carrier)
            elif kind == "solve" and solves < 2:
                valid = certain_valid()
                if len(valid) >= 8:
                    case.solve(carrier, rng.randint(1, 2), rng.sample(valid, 8))
                    solves += 1
            elif kind == "bad_solve":
                valid = certain_valid()
                invalid = [slot for slot in range(model.SLOTS)
                           if not case.model.valid[slot] and slot not in uncertain]
                choice = rng.randrange(3)
                if choice == 0 and len(valid) >= 7 and invalid:
                    slots = rng.sample(valid, 7) + [rng.choice(invalid)]
                    rng.shuffle(slots)
                    case.solve(message_carrier, 1, slots)
                elif choice == 1 and len(valid) >= 7:
                    slots = rng.sample(valid, 7)
                    case.solve(message_carrier, 1, slots + [slots[rng.randrange(7)]])
                elif len(valid) >= 8:
                    case.solve(message_carrier, rng.choice([0, 39, 50, 63]), rng.sample(valid, 8))
            elif kind == "format":
                choice = rng.randrange(4)
                if choice < 2:
                    # An unknown type goes on the own carrier only, as its carrier field may not be read
                    slot = free_slot(carrier)
                    case.send([2 + choice | carrier << 2 | slot << 5 | 1 << 10])
                else:
                    slot = free_slot(message_carrier)
                    report = random_report(rng, slot, message_carrier, m=rng.randint(1, 3))
                    if choice == 2:
                        report.bitmap = sum(1 << p for p in rng.sample(range(32), rng.choice([6, 7, 9, 10])))
                    else:
                        report.sci = rng.randint(8 * report.m, 31)
                    case.report(report)
                uncertain.add(slot)
            elif kind == "cut":
                report = random_report(rng, free_slot(message_carrier), message_carrier)
                case.report(report, count=rng.randint(1, len(report.beats()) - 1))
                case.cut()
                clean_report(carrier)
            elif kind == "stray":
                case.beat(False, rng.random() < 0.5, rng.getrandbits(64))
        case.wait_blocks()
        case.capture()
    case.end()
    return case


# RUN TABLE

RUNS = {
    "workload": run_workload,
    "ready_sweep": run_ready_sweep,
    "locked": run_locked,
    "exponents": run_exponents,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "mid_reset": run_mid_reset,
    "invalid": run_invalid,
    "pivot": run_pivot,
    "stall": run_stall,
    "saturate_rows": directed("gen_saturation", "run_rows"),
    "saturate_factors": directed("gen_saturation", "run_factors"),
    "drain": directed("gen_drain", "run_drain"),
    "carrier_change": directed("gen_carrier", "run_carrier_change"),
    "stray_entries": directed("gen_stray", "run_stray_entries"),
    "last_pass": directed("gen_last_pass", "run_last_pass"),
    "random": run_random,
    "ring": run_ring,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    print(f"{'run':<12} {'commands':>8} {'beats in':>8} {'blocks':>6} {'beats out':>9} "
          f"{'captures':>8} {'cycles':>8}")
    total = 0
    for name in arguments.runs:
        case = RUNS[name](arguments.lanes)
        case.write(os.path.join(arguments.out, name))
        commands, beats, blocks, out, captures, cycles = case.summary()
        total += cycles
        print(f"{name:<12} {commands:>8} {beats:>8} {blocks:>6} {out:>9} {captures:>8} {cycles:>8}")
    print(f"{'total':<12} {'':>8} {'':>8} {'':>6} {'':>9} {'':>8} {total:>8}")


if __name__ == "__main__":
    main()
