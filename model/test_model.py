import math
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ullapool_model as model
from ullapool_model import rhe, sat, usat


# NARROWING

def test_rhe():
    assert rhe(5, 1) == 2
    assert rhe(7, 1) == 4
    assert rhe(-5, 1) == -2
    assert rhe(-7, 1) == -4
    assert rhe(-3, 1) == -2
    assert rhe(-1, 1) == 0
    assert rhe(10, 2) == 2
    assert rhe(11, 2) == 3
    assert rhe(6, 2) == 2
    assert rhe(9, 2) == 2
    assert rhe(123, 0) == 123
    assert rhe(-3, -2) == -12
    for x in range(-300, 300):
        for s in range(1, 6):
            exact = x / 2 ** s
            nearest = math.floor(exact + 0.5)
            if exact + 0.5 == nearest and nearest % 2:
                nearest -= 1
            assert rhe(x, s) == nearest, (x, s)


def test_sat():
    assert sat(2047, 12) == 2047
    assert sat(2048, 12) == 2047
    assert sat(-2048, 12) == -2048
    assert sat(-2049, 12) == -2048
    assert sat(1 << 40, 40) == (1 << 39) - 1
    assert usat(-1, 16) == 0
    assert usat(70000, 16) == 65535


# TABLES

def test_tables():
    assert model.REF[:15] == [round(1024 * 2 ** (-k / 4)) for k in range(15)]
    assert model.REF[15] == 0
    assert model.DIFF == [round(1024 * 2 ** (-k / 2)) for k in range(8)]
    assert model.C16 == [round(1024 * math.cos(2 * math.pi * k / 16)) for k in range(16)]
    assert model.S16 == [round(1024 * math.sin(2 * math.pi * k / 16)) for k in range(16)]
    assert model.COS64 == [round(16384 * math.cos(2 * math.pi * t / 64)) for t in range(64)]
    assert len(model.SEED) == 512
    assert model.SEED[0] == 16368
    assert model.SEED[256] == 10916
    assert model.SEED[511] == 8196
    assert all(abs(model.SEED[i] - 16384 / (1 + (i + 0.5) / 512)) <= 0.5 for i in range(512))


# HAND-COMPUTED VALUES

def test_coefficient():
    assert model.coefficient(0, 0, 0) == (1024, 0)
    assert model.coefficient(0, 0, 4) == (0, 1024)
    assert model.coefficient(0, 0, 8) == (-1024, 0)
    assert model.coefficient(4, 2, 2) == (181, 181)
    assert model.amplitude(1, 1) == 609
    assert model.coefficient(1, 1, 1) == (563, 233)
    assert model.coefficient(15, 0, 3) == (0, 0)


def test_twiddle():
    assert model.twiddle(0, 5) == (16384, 0)
    assert model.twiddle(1, 1) == (16305, -1606)
    assert model.twiddle(4, 4) == (0, -16384)
    assert model.twiddle(63, 1) == (16305, 1606)


def test_reciprocal():
    assert model.reciprocal(1) == (0, 16384)
    assert model.reciprocal(3) == (1, 10923)
    assert model.reciprocal(1 << 20) == (20, 16384)
    assert model.reciprocal((1 << 31) - 1) == (30, 8192)
    for d in (1, 2, 3, 7, 1000, 12345, 1 << 17, 987654321, (1 << 31) - 1):
        n, r = model.reciprocal(d)
        assert 8192 <= r <= 16384
        assert abs(r * 2.0 ** (-14 - n) * d - 1) < 2e-4, d


def test_exponents():
    assert model.redundant_sign_bits(0) == 23
    assert model.redundant_sign_bits(-1) == 23
    assert model.redundant_sign_bits(1) == 22
    assert model.redundant_sign_bits(1 << 22) == 0
    assert model.redundant_sign_bits(-(1 << 23)) == 0
    assert model.redundant_sign_bits(-(1 << 22)) == 1
    assert model.redundant_sign_bits((1 << 22) - 1) == 1
    row = [(65536, 0)] + [(0, 0)] * 7
    assert model.row_exponent(row) == 6
    assert model.stage_row(row, 6)[0] == (16384, 0)
    assert model.row_exponent([(0, 0)] * 8) == 15
    assert model.stage_row([(3, -3)], 15) == [(384, -384)]
    assert model.stage_row([((1 << 22) - 1, 0)], 0) == [(16384, 0)]
    assert model.stage_row([((1 << 23) - 1, 0)], 0) == [(32767, 0)]
    assert model.align_row([(32767, -5)], 9, 6) == [(4096, -1)]


def test_identity_subband():
    # One port a layer at unit gain, so A is the identity plus the loading
    channels = []
    for i in range(model.LAYERS):
        ports = list(range(4 * i, 4 * i + 8)) if i < 7 else list(range(24, 32))
        coefficients = [[(1024, 0)] if port == 4 * i else [(0, 0)] for port in ports]
        contents = model.SlotContents(m=1, window=0, ports=ports, coefficients=coefficients)
        channels.append(model.rebuild_channel(contents, 16384, 0))
    assert channels[0][0] == (4096, 0)
    assert channels[7][28] == (4096, 0)
    assert all(sum(1 for value in channel if value != (0, 0)) == 1 for channel in channels)
    a = model.gram(channels, 4096)
    assert a[0][0] == (1 << 21, 0)
    assert a[5][2] == (0, 0)
    factors = model.factorize(a)
    assert factors.d == [1 << 21] * 8
    assert factors.pivots == []
    y = model.substitute(factors, [channels[i][0] for i in range(model.LAYERS)])
    assert y[0] == (1 << 15, 0)
    assert y[1:] == [(0, 0)] * 7


def test_weight_and_loading():
    contents = model.SlotContents(m=2, window=3, ports=list(range(8)),
                                  coefficients=[[(1024, 0), (0, 512)]] * 8)
    channel = model.rebuild_channel(contents, 8192, 0)
    assert channel[0] == (2048, 1024)
    assert channel[8] == (0, 0)
    a = model.gram([channel] * 8, 0)
    # 8 ports of 0.5 + j0.25: 8 * 0.3125 = 2.5
    assert a[0][0] == (int(2.5 * 2 ** 20), 0)
    assert a[3][1] == (int(2.5 * 2 ** 20), 0)


def test_pivot_clamp():
    a = [[(0, 0)] * 8 for _ in range(8)]
    for i in range(8):
        a[i][i] = (1 << 20, 0)
    a[3][3] = (0, 0)
    factors = model.factorize(a)
    assert factors.pivots == [(3, 0)]
    assert factors.d[3] == 1
    assert factors.n[3] == 0 and factors.r[3] == 16384


def test_beats():
    rows = [[(k + 8 * p, -k) for k in range(8)] for p in range(32)]
    beats = model.output_beats(rows)
    assert len(beats) == 64
    assert beats[0] & 0xFFFF == 0
    assert (beats[1] >> 16) & 0xFFFF == 0xFFFC
    assert (beats[3] >> 96) & 0xFFFF == 15


def test_float_agreement():
    # Catches structural slips (a lost conjugate, a wrong port order) that exact small cases miss
    import float_check
    blocks = float_check.typical_blocks(1024, seed=3, solves=2, subbands=2)
    errors = [float_check.relative_error(block) for block in blocks]
    assert max(errors) < 3e-3, errors


# ACCEPTANCE RULES

def configured_device(carrier=1):
    device = model.Ullapool()
    for value in reversed(model.Configuration(carrier=carrier).segment()):
        device.ring_byte(value)
    device.ring_load()
    return device


def send(device, words, first=True, last=True):
    for k, word in enumerate(words):
        device.beat(first and k == 0, last and k == len(words) - 1, word)


def report(slot, carrier=1, m=2, bitmap=0xFF, sci=0, beats_field=None, kind=0):
    return model.Report(carrier=carrier, slot=slot, m=m, window=1, sci=sci, ref_amp=2, bitmap=bitmap,
                        fields=[(3 * k) & 0x7F for k in range(8 * m)], beats_field=beats_field,
                        kind=kind).beats()


def test_acceptance():
    device = configured_device()
    send(device, report(4))
    assert device.valid[4] and device.flags == 0
    device.beat(False, True, 0)
    assert device.flags == model.FLAG_FRAMING

    device = configured_device()
    send(device, report(5)[:2], last=False)
    send(device, report(6))
    assert device.flags == model.FLAG_FRAMING
    assert not device.valid[5] and device.valid[6]

    device = configured_device()
    send(device, report(7, bitmap=0x7F))
    send(device, report(8, sci=16))
    assert device.flags == model.FLAG_FORMAT
    assert not device.valid[7] and not device.valid[8]

    device = configured_device()
    send(device, report(9, carrier=2, bitmap=3))
    assert device.flags == 0

    device = configured_device()
    for slot in range(8):
        send(device, report(slot))
    device.beat(True, True, model.solve_word(1, 0, range(8)))
    assert device.flags == model.FLAG_SOLVE
    device.ring_capture()
    device.beat(True, True, model.solve_word(1, 3, range(8)))
    assert len(device.expected) == 3 and device.flags == 0
    send(device, report(2))
    assert device.flags == model.FLAG_LOCKED and device.valid[2]

    device = configured_device()
    device.beat(False, False, 0)
    assert device.flags == 0
    device.core_reset()
    device.beat(False, True, 0)
    assert device.flags == 0
    send(device, report(3))
    assert device.valid[3]


def test_device_solve():
    # Reference amplitude 15 zeroes every coefficient but the strongest
    device = configured_device()
    for i in range(model.LAYERS):
        ports = list(range(4 * i, 4 * i + 8)) if i < 7 else list(range(24, 32))
        words = model.Report(carrier=1, slot=10 + i, m=1, window=0, sci=ports.index(4 * i), ref_amp=15,
                             bitmap=sum(1 << port for port in ports), fields=[0x7F] * 8).beats()
        send(device, words)
    device.beat(True, True, model.solve_word(1, 1, range(10, 18)))
    block = device.expected[0]
    assert block.exponent == 6
    assert block.pivots == []
    for b, beat in enumerate(block.beats):
        port, half = divmod(b, 2)
        wanted = 0
        if port % 4 == 0 and port // 16 == half:
            wanted = 16384 << (32 * (port // 4 % 4))
        assert beat == wanted, b


def test_status():
    device = configured_device()
    status = device.ring_capture()
    assert status[:9] == [0x5A, 0, 2, 0, 0, 0, 0, 0, 3]
    assert device.segment == status
    device.ring_load()
    assert device.ring_capture()[2] == 3
    assert device.ring_capture()[2] == 2


def test_output_wait():
    device = configured_device()
    device.hold_output(300)
    assert device.ring_capture()[9:11] == [0x2C, 0x01]
    assert device.ring_capture()[9:11] == [0, 0]
    device.hold_output(40000)
    device.hold_output(40000)
    assert device.ring_capture()[9:12] == [0xFF, 0xFF, 0]

    # a ring reset keeps the count, and a capture that it ignores takes nothing
    device.hold_output(5)
    device.ring_reset()
    assert device.ring_capture() == [0] * model.SEGMENT_BYTES
    device.ring_idle(model.RING_RUN_EDGE)
    assert device.ring_capture()[9:11] == [5, 0]

    device.hold_output(7)
    device.core_reset()
    assert device.ring_capture()[9:11] == [0, 0]


def test_ring_release():
    device = configured_device()
    device.ring_reset()
    assert device.hold is None and device.shadow is not None
    device.ring_load()
    device.ring_byte(0x11)
    assert not device.check and device.segment == [0] * model.SEGMENT_BYTES
    device.ring_byte(0x22)
    assert device.segment[:2] == [0x22, 0]
    device.ring_reset()
    assert device.ring_capture() == [0] * model.SEGMENT_BYTES
    device.ring_idle(model.RING_RUN_EDGE)
    assert device.ring_capture()[0] == 0x5A


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = []
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed.append(name)
            print(f"FAILED {name}: {traceback.extract_tb(error.__traceback__)[-1].line} {error}")
    if failed:
        print(f"model: {len(failed)} of {len(tests)} tests failed")
        sys.exit(1)
    print(f"model: {len(tests)} tests passed")


if __name__ == "__main__":
    main()
