#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rebinner_model as model

COUNT = 256
SEED = 7
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "position_vectors.hex")


def field(value, bits):
    return format(value & ((1 << bits) - 1), f"0{bits // 4}x")


def draw(rng, n):
    # the first cases sit on the edges of the ranges
    edges = [
        (0, 0, 0),
        (0, 4095, 2047),
        (-(1 << 19), 819, -2048),
        ((1 << 19) - 1, 820, 2047),
        (-4 << 10, 1024, 0),
        (120 << 10, 304, 0),
        ((20 << 10) + 512, 304, 0),
        (100 << 10, 2048, -300),
    ]
    if n < len(edges):
        return edges[n]
    origin = rng.randrange(-40 << 10, 140 << 10)
    if rng.random() < 0.05:
        origin = rng.randrange(-(1 << 19), 1 << 19)
    slope = rng.randrange(-2048, 2048) if rng.random() < 0.2 else rng.randrange(-256, 256)
    return origin, model.random_pitch(rng), slope


def column(rng, kind):
    if kind == 0:
        return [32767] * model.ROWS
    if kind == 1:
        return [-32768] * model.ROWS
    return [model.random_sample(rng) for _ in range(model.ROWS)]


def main():
    rng = random.Random(SEED)
    lines = []
    for n in range(COUNT):
        origin, pitch, slope = draw(rng, n)
        c = rng.randrange(model.CHANNELS)
        r0 = 2 * rng.randrange(model.OUTPUT_ROWS // 2)
        j = c % model.CHUNK_CHANNELS
        kind = rng.randrange(12)
        banks = []
        for _ in range(2):
            samples = column(rng, kind)
            words = [0] * model.WORDS_PER_HALF
            for o in range(model.ROWS // 8):
                words[model.word_address(j, o)] = model.pack_octet(samples[8 * o:8 * o + 8])
            banks.append(words)
        g = model.geometry(c, r0, origin, pitch, slope)
        kscale, partial = model.kscale(pitch)
        results = model.position(banks[0], banks[1], c, r0, origin, pitch, slope)
        data, _ = model.beat(results, c, r0)
        windows = []
        for words, n_view in ((banks[0], g["n_d"]), (banks[1], g["n_c"])):
            window = 0
            for w in range(5):
                window |= (model.sample_at(words, j, n_view - 1 + w) & 0xFFFF) << (16 * w)
            windows.append(window)
        lines.append("".join([
            field(origin, 20), field(pitch, 12), field(slope, 12), field(c, 12), field(r0, 8),
            field(g["n_d"], 12), field(g["f_d"], 12), field(g["n_c"], 12), field(g["f_c"], 12),
            field(kscale, 16), field(int(partial), 4), field(windows[0], 80), field(windows[1], 80),
            field(data, 32),
        ]))
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
