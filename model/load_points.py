#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import rebinner_model as model

LANES = 2
WINDOW_CHUNKS = range(12, 20)
FULL_LOAD_PITCH = 820

# coefficients in mW per position and cycle, from the power breakdown by role
DEFAULT_COEFFICIENTS = dict(clocked_tap=0.0, capture_row=0.0, nonzero_tap=0.0, weight_bit=0.0)


def weight_table(pitch):
    kscale_value, partial = model.kscale(pitch)
    table = np.array([model.tap_weights(f, kscale_value) for f in range(1024)], dtype=np.int64)
    bits = np.vectorize(lambda w: bin(int(w)).count("1"))(table)
    return table, bits, partial


def window_positions(every):
    channels = [32 * chunk + j for chunk in WINDOW_CHUNKS for j in range(32)][::every]
    rows = range(0, model.OUTPUT_ROWS, LANES)
    c, r0 = np.meshgrid(np.array(channels, dtype=np.int64), np.array(rows, dtype=np.int64), indexing="ij")
    return c.ravel(), r0.ravel()


def counts(origin, pitch, slope, tables, positions):
    weights, bits, partial = tables
    c, r0 = positions
    h = slope * (2 * c - 959)
    pg = (pitch * h) >> 14
    clocked = np.zeros(c.shape, dtype=np.int64)
    nonzero = np.zeros(c.shape, dtype=np.int64)
    set_bits = np.zeros(c.shape, dtype=np.int64)
    captured = np.zeros(c.shape, dtype=np.int64)
    for u in (origin + (r0 << 10) + pg, origin + (r0 << 10) - (pitch << 6) - pg):
        n = u >> 10
        f = u & 0x3FF
        for lane in range(LANES):
            for i in range(4):
                row = n + lane - 1 + i
                used = (row >= 0) & (row < model.ROWS)
                if partial and i in (0, 3):
                    used = np.zeros_like(used)
                clocked += used
                nonzero += used & (weights[f, i] > 0)
                set_bits += np.where(used, bits[f, i], 0)

        # rows that the window's capture registers take, from row n - 1 on
        for m in range(LANES + 3):
            row = n - 1 + m
            used = (row >= 0) & (row < model.ROWS)
            if partial and m in (0, LANES + 2):
                used = np.zeros_like(used)
            captured += used
    return dict(clocked_tap=clocked.mean(), capture_row=captured.mean(),
                nonzero_tap=nonzero.mean(), weight_bit=set_bits.mean())


def measure(figures, coefficients):
    return sum(coefficients[key] * figures[key] for key in coefficients)


def candidates(load):
    pitches = range(FULL_LOAD_PITCH, 4096, 64) if load == "full" else range(32, FULL_LOAD_PITCH, 32)
    slopes = (0, 16, -16, 64, 256, -256, 1024, -1024)
    for pitch in pitches:
        for slope in slopes:
            for rows in range(-8, 72, 2):
                for fraction in range(0, 1024, 128):
                    yield (rows << 10) + fraction, pitch, slope


def refine(point, load):
    origin, pitch, slope = point
    low = FULL_LOAD_PITCH if load == "full" else 1
    high = 4095 if load == "full" else FULL_LOAD_PITCH - 1
    for d_pitch in (-32, -16, -8, 0, 8, 16, 32):
        for d_slope in (-8, -4, 0, 4, 8):
            for d_origin in range(-1024, 1025, 128):
                p = min(max(pitch + d_pitch, low), high)
                yield origin + d_origin, p, max(min(slope + d_slope, 2047), -2048)


def rank(load, coefficients, every, keep):
    tables = {}
    positions = window_positions(every)
    scored = {}

    def score(point):
        if point in scored:
            return
        origin, pitch, slope = point
        if pitch not in tables:
            tables[pitch] = weight_table(pitch)
        figures = counts(origin, pitch, slope, tables[pitch], positions)
        scored[point] = (measure(figures, coefficients), figures)

    for point in candidates(load):
        score(point)
    best = sorted(scored, key=lambda p: -scored[p][0])[:keep]
    for point in best:
        for near in refine(point, load):
            score(near)
    return sorted(scored.items(), key=lambda item: -item[1][0])


def main():
    parser = argparse.ArgumentParser(description="Rank geometries by a calibrated measure of the work in the power window.")
    parser.add_argument("--load", choices=("full", "partial"), required=True)
    parser.add_argument("--every", type=int, default=4, help="channel step over the window")
    parser.add_argument("--keep", type=int, default=20)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--point", nargs=3, type=int, action="append", metavar=("ORIGIN", "PITCH", "SLOPE"),
                        help="also print this geometry's figures")
    for key in DEFAULT_COEFFICIENTS:
        parser.add_argument("--" + key.replace("_", "-"), type=float, required=True,
                            help="mW per position and cycle for one " + key.replace("_", " "))
    args = parser.parse_args()
    coefficients = {key: getattr(args, key) for key in DEFAULT_COEFFICIENTS}

    header = f"{'origin':>8} {'pitch':>5} {'slope':>5} {'clocked':>8} {'capture':>8} {'nonzero':>8} {'bits':>7} {'measure_mw':>10}"
    print(f"# generated by model/load_points.py --load {args.load} --every {args.every} " +
          " ".join(f"--{key.replace('_', '-')} {value}" for key, value in coefficients.items()))
    print("# per position of the power window (chunks 12 to 19 of a view), both views and both lanes")
    print(header)
    # the best origin of each pitch and slope
    shown = set()
    ranked = []
    for (origin, pitch, slope), scored in rank(args.load, coefficients, args.every, args.keep):
        if (pitch, slope) not in shown:
            shown.add((pitch, slope))
            ranked.append(((origin, pitch, slope), scored))
    for (origin, pitch, slope), (value, figures) in ranked[:args.top]:
        print(f"{origin:8d} {pitch:5d} {slope:5d} {figures['clocked_tap']:8.2f} {figures['capture_row']:8.2f} "
              f"{figures['nonzero_tap']:8.2f} {figures['weight_bit']:7.2f} {value:10.3f}")
    if args.point:
        print("# named points")
        positions = window_positions(args.every)
        for origin, pitch, slope in args.point:
            figures = counts(origin, pitch, slope, weight_table(pitch), positions)
            print(f"{origin:8d} {pitch:5d} {slope:5d} {figures['clocked_tap']:8.2f} {figures['capture_row']:8.2f} "
                  f"{figures['nonzero_tap']:8.2f} {figures['weight_bit']:7.2f} {measure(figures, coefficients):10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
