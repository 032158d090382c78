import random
import sys

import numpy as np

import ullapool_model as model


# FLOAT MMSE

def float_channels(block, exact=True):
    """Weighted channel W H as a 8 x 32 complex array.

    With exact set, the channel is rebuilt in floating point from the
    converted coefficients, otherwise the model's Q3.12 channel buffer is used.
    """
    if not exact:
        return np.array([[complex(*value) for value in layer] for layer in block.channels]) / 4096
    config = block.config
    f = model.subband_frequency(config, block.subband)
    channels = np.zeros((model.LAYERS, model.PORTS), dtype=complex)
    for i, contents in enumerate(block.contents):
        weight = config.weights[i] / 16384
        for p, port in enumerate(contents.ports):
            total = 0
            for m in range(contents.m):
                d = (contents.window + m) % 64
                c = complex(*contents.coefficients[p][m]) / 1024
                total += c * np.exp(-2j * np.pi * f * d / 64)
            channels[i, port] = weight * total
    return channels


def float_precoder(block, exact=True):
    channels = float_channels(block, exact)
    loading = block.config.loading / 4096
    a = channels @ channels.conj().T + loading * np.eye(model.LAYERS)
    return np.linalg.solve(a, channels).T


def model_precoder(block, staged=True):
    if staged:
        scale = 2.0 ** -(8 + block.exponent)
        return np.array([[complex(*value) for value in row] for row in block.out_rows]) * scale
    return np.array([[complex(*value) for value in row] for row in block.rows]) / 65536


def relative_error(block, exact=True, staged=True):
    reference = float_precoder(block, exact)
    return np.linalg.norm(model_precoder(block, staged) - reference) / np.linalg.norm(reference)


# TYPICAL INPUTS

def random_report(rng, slot, carrier):
    m = rng.randint(1, 4)
    ports = rng.sample(range(model.PORTS), 8)
    return model.Report(carrier=carrier, slot=slot, m=m, window=rng.randrange(64),
                        sci=rng.randrange(8 * m), ref_amp=rng.randrange(9),
                        bitmap=sum(1 << p for p in ports),
                        fields=[rng.randrange(128) for _ in range(8 * m)])


def typical_blocks(loading, seed, solves, subbands):
    rng = random.Random(seed)
    blocks = []
    for _ in range(solves):
        weights = tuple(rng.randint(8192, 24576) for _ in range(model.LAYERS))
        config = model.Configuration(carrier=0, f0=rng.randrange(64), step=rng.randrange(4),
                                     loading=loading, weights=weights)
        device = model.Ullapool()
        for value in reversed(config.segment()):
            device.ring_byte(value)
        device.ring_load()
        for slot in range(model.LAYERS):
            words = random_report(rng, slot, 0).beats()
            for k, word in enumerate(words):
                device.beat(k == 0, k == len(words) - 1, word)
        device.beat(True, True, model.solve_word(0, subbands, range(model.LAYERS)))
        blocks += device.expected
    return blocks


def main():
    solves = int(sys.argv[1]) if len(sys.argv) > 1 else 10
    print("loading   cond(A)   solver only         end to end          output vs y")
    print("                    median    max       median    max       median    max")
    for loading in (256, 1024, 4096, 16384):
        blocks = typical_blocks(loading, seed=loading, solves=solves, subbands=4)
        conditions = []
        solver = []
        total = []
        narrowing = []
        for block in blocks:
            channels = float_channels(block)
            a = channels @ channels.conj().T + loading / 4096 * np.eye(model.LAYERS)
            conditions.append(np.linalg.cond(a))
            solver.append(relative_error(block, exact=False))
            total.append(relative_error(block, exact=True))
            unstaged = model_precoder(block, staged=False)
            narrowing.append(np.linalg.norm(model_precoder(block) - unstaged) / np.linalg.norm(unstaged))
        print(f"{loading / 4096:<9.4g} {np.median(conditions):<9.3g} "
              f"{np.median(solver):<9.2e} {max(solver):<9.2e} "
              f"{np.median(total):<9.2e} {max(total):<9.2e} "
              f"{np.median(narrowing):<9.2e} {max(narrowing):<9.2e}")


if __name__ == "__main__":
    main()
