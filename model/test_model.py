#!/usr/bin/env python3
import math
import os
import random
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rebinner_model as model

CASES = os.path.join(model.ROOT, "tests", "cases")
VECTOR_SEED = 1
VECTOR_COUNT = 2000


def round_away(numerator, denominator):
    quotient, remainder = divmod(abs(numerator), denominator)
    if 2 * remainder >= denominator:
        quotient += 1
    return quotient if numerator >= 0 else -quotient


def test_kernel_table():
    kernel = model.tables()["kernel"]
    for x in range(1024):
        exact = 1023.0 * (1.0 + math.cos(math.pi * x / 1024.0)) / 2.0
        w = model.kernel_polynomial(x, kernel)
        assert abs(w - math.floor(exact + 0.5)) <= 1, (x, w, exact)
    assert model.kernel_polynomial(0, kernel) == 1023


def test_reciprocal_table():
    recip = model.tables()["recip"]
    for m in range(4096):
        r = model.reciprocal_polynomial(m, recip)
        assert abs(r - 65536.0 / (1.0 + m / 4096.0)) <= 1.0, (m, r)
    assert model.reciprocal_polynomial(0, recip) == 65536


def test_reciprocal_shift():
    assert model.reciprocal(0) == (65536, 0)
    assert model.reciprocal(1) == (65536, 0)
    assert model.reciprocal(4096) == (65536, 12)
    for s in range(1, 8192):
        r, e = model.reciprocal(s)
        assert 1 << e <= s < 2 << e
        assert abs(r * s / 2.0 ** (16 + e) - 1.0) < 1.0 / 32768, s


def test_kscale():
    assert model.kscale(1024) == (3277, False)
    assert model.kscale(0) == (4096, True)
    for pitch in range(4096):
        value, partial = model.kscale(pitch)
        assert partial == (pitch <= 819), pitch
        if pitch:
            assert abs(value - min(4096.0, 0.8 * 4096 * 1024 / pitch)) <= 1.0, (pitch, value)


def test_weight_edges():
    assert model.weight(0, 4096) == 1023
    assert model.weight(0, 819) == 1023
    assert model.weight(1024, 4096) == 0
    assert model.weight(2048, 2048) == 0
    assert model.weight(1023, 4096) == 0
    for f in range(1024):
        outer = model.tap_weights(f, 4096)
        assert outer[0] == 0 and outer[3] == 0, f
    rng = random.Random(3)
    for _ in range(5000):
        d = rng.randrange(2049)
        k = rng.randrange(1, 4097)
        if (d * k) >> 12 >= 1024:
            assert model.weight(d, k) == 0, (d, k)


def test_rounding():
    cases = {(1, 1): 1, (-1, 1): -1, (3, 1): 2, (-3, 1): -2, (5, 2): 1, (-5, 2): -1,
             (6, 2): 2, (-6, 2): -2, (7, 2): 2, (-7, 2): -2, (2, 2): 1, (-2, 2): -1}
    for (p, s), expected in cases.items():
        assert model.rnd(p, s) == expected, (p, s)

    none = [False] * 4
    pair = [True, True, False, False]
    for a, b, expected in ((0, 1, 1), (0, -1, -1), (1, 2, 2), (-1, -2, -2), (2, -3, -1)):
        y = model.lane([a, b, 0, 0], [0] * 4, [1, 1, 0, 0], [0] * 4, pair, none)
        assert y == expected, (a, b, y)


def test_saturation_and_empty():
    every = [True] * 4
    none = [False] * 4
    assert model.lane([-32768] * 4, [-32768] * 4, [1023] * 4, [1023] * 4, every, every) == -32768
    assert model.lane([32767] * 4, [32767] * 4, [1023] * 4, [1023] * 4, every, every) == 32767
    assert model.lane([5] * 4, [5] * 4, [1023] * 4, [1023] * 4, none, none) == 0
    assert model.lane([5] * 4, [5] * 4, [0] * 4, [0] * 4, every, every) == 0
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768


def test_clamp_bits():
    # every reachable quotient lies within the ends of some weight sum at full scale
    low, high = model.full_scale_extremes()
    assert -65536 <= low and high <= 65535, (low, high)
    assert (low, high) == (-32769, 32768), (low, high)
    for q in range(-65536, 65536):
        assert model.clamp_bits(q) == model.clamped(q), q
    # outside that range the two tests part, as for a quotient register of 18'h10000
    assert model.clamped(65536) and not model.clamp_bits(65536)
    rng = random.Random(15)
    for _ in range(20000):
        q = model.lane_quotient(*model.random_lane(rng))
        assert model.clamp_bits(q) == model.clamped(q), q
    print(f"quotient extremes over every weight sum at full scale: {low} and {high}")


def test_clamp_edges():
    for q, flagged in ((32767, False), (-32768, False), (32768, True), (-32769, True), (0, False)):
        assert model.clamped(q) == flagged, q
        assert model.clamp_bits(q) == flagged, q
    every = [True] * 4
    # full scale with a weight sum of 1576 reaches the range ends exactly, unclamped
    for level, expected in ((32767, 32767), (-32768, -32768)):
        q = model.lane_quotient([level] * 4, [0] * 4, [357, 1013, 206, 0], [0] * 4, every, [False] * 4)
        assert q == expected, (level, q)
    sums = model.clamping_weight_sums()
    assert 1933 in sums and 1576 not in sums and 2496 not in sums
    for level, expected in ((32767, 32768), (-32768, -32769)):
        q = model.lane_quotient([level] * 4, [level] * 4, [357, 1013, 563, 0], [0] * 4, every, every)
        assert q == expected and model.lane([level] * 4, [level] * 4, [357, 1013, 563, 0], [0] * 4,
                                            every, every) == model.sat16(expected)
    print(f"{len(sums)} of 8184 weight sums clamp at full scale: {sums}")


def band_chunks(level, direct_rows, conjugate_rows):
    # one chunk, every channel at level on the given rows and 0 elsewhere
    direct = [[level if row in direct_rows else 0 for row in range(model.ROWS)]
              for _ in range(model.CHUNK_CHANNELS)]
    conjugate = [[level if row in conjugate_rows else 0 for row in range(model.ROWS)]
                 for _ in range(model.CHUNK_CHANNELS)]
    words = []
    for source in (direct, conjugate):
        bank = [0] * model.WORDS_PER_HALF
        for j in range(model.CHUNK_CHANNELS):
            for o in range(model.ROWS // 8):
                bank[model.word_address(j, o)] = model.pack_octet(source[j][8 * o:8 * o + 8])
        words.append(bank)
    return [tuple(words)]


def row_text(rows):
    return f"{rows[0]} to {rows[-1]}" if rows else "none"


# pitch 1.5 with slope 0, so that every channel has the same positions
SATURATING_PITCH = 1536
SATURATING_ORIGIN = 125
SATURATING_SLOPE = 0
SATURATING_BANDS = (
    ("both lanes", range(128), range(128), 0b11),
    ("lane 0 only", range(93, 96), (), 0b01),
    ("lane 1 only", range(0, 3), (), 0b10),
)


def test_saturation_reachable():
    kscale_value, partial = model.kscale(SATURATING_PITCH)
    assert not partial
    settings = (SATURATING_ORIGIN, SATURATING_PITCH, SATURATING_SLOPE)
    for r0 in range(0, model.OUTPUT_ROWS, 2):
        assert model.geometry(0, r0, *settings) == model.geometry(model.CHANNELS - 1, r0, *settings)
    for level in (32767, -32768):
        chunks = band_chunks(level, range(128), range(128))
        words = chunks[0]
        assert model.position_saturation(*words, 0, 0, *settings) == [False, True]
        assert model.position_saturation(*words, 0, 94, *settings) == [True, False]
        assert model.position_saturation(*words, 0, 2, *settings) == [True, True]
        results = model.position(*words, 0, 2, *settings)
        assert results == [model.sat16(level)] * 2, results
        for name, direct_rows, conjugate_rows, expected in SATURATING_BANDS:
            flags, positions = model.view_saturation(band_chunks(level, direct_rows, conjugate_rows), *settings)
            assert flags == expected, (name, level, flags)
            rows = sorted({r0 for c, r0, _ in positions})
            kinds = sorted({model.bits_of(lane_flags) for c, r0, lane_flags in positions})
            assert len(positions) == len(rows) * model.CHUNK_CHANNELS
            if level == 32767:
                print(f"{name}: PITCH {SATURATING_PITCH} ORIGIN {SATURATING_ORIGIN} SLOPE {SATURATING_SLOPE} "
                      f"(KSCALE {kscale_value}), full-scale samples on direct rows {row_text(direct_rows)} "
                      f"and conjugate rows {row_text(conjugate_rows)}, 0 elsewhere: SATURATION {flags:02b}, "
                      f"set at r0 {rows} of every channel, lane flags {kinds}")


def test_masked_tap():
    rng = random.Random(5)
    for _ in range(3000):
        operands = model.random_lane(rng)
        reference = model.lane(*operands)
        samples = [list(operands[0]), list(operands[1])]
        weights = [list(operands[2]), list(operands[3])]
        use = [operands[4], operands[5]]
        for bank in range(2):
            for i in range(4):
                if not use[bank][i]:
                    samples[bank][i] = model.random_sample(rng)
                    weights[bank][i] = rng.randrange(1024)
        changed = model.lane(samples[0], samples[1], weights[0], weights[1], use[0], use[1])
        assert changed == reference


def test_normalize_error():
    rng = random.Random(9)
    worst = 0
    for _ in range(20000):
        operands = model.random_lane(rng)
        acc, s = model.lane_sums(list(operands[0]) + list(operands[1]),
                                 list(operands[2]) + list(operands[3]),
                                 list(operands[4]) + list(operands[5]))
        y = model.lane(*operands)
        if s == 0:
            assert y == 0
            continue
        worst = max(worst, abs(y - model.sat16(round_away(acc, s))))
    assert worst <= 1, worst
    print(f"max |y - round(acc / S)| = {worst} LSB over 20000 lanes")


def test_geometry():
    g = model.geometry(0, 0, 0, 1024, 1)
    assert g["H"] == -959 and g["PG"] == -60
    assert g["u_d"] == -60 and g["n_d"] == -1 and g["f_d"] == 964
    assert g["u_c"] == -65536 + 60 and g["n_c"] == -64 and g["f_c"] == 60

    g = model.geometry(959, 95, (1 << 19) - 1, 4095, 2047)
    assert g["H"] == 2047 * 959
    assert g["PG"] == (4095 * 2047 * 959) >> 14
    g = model.geometry(0, 0, -(1 << 19), 4095, 2047)
    assert g["u_c"] == -(1 << 19) - (4095 << 6) + ((4095 * 2047 * 959) >> 14) + 1

    assert model.distances(300) == (1324, 300, 724, 1748)
    assert model.tap_rows(10, 1) == [10, 11, 12, 13]
    assert model.tap_use(-1, 0, False) == [False, False, True, True]
    assert model.tap_use(126, 1, False) == [True, True, False, False]
    assert model.tap_use(40, 0, True) == [False, True, True, False]


def channel_view():
    # every sample of direct channel c and of the conjugate slot holding c is c
    direct = [[c] * model.ROWS for c in range(model.CHANNELS)]
    conjugate = [[model.CHANNELS - 1 - c] * model.ROWS for c in range(model.CHANNELS)]
    return model.fill_chunks(direct, conjugate)


def test_beat_order():
    chunks = channel_view()
    for lanes in (1, 2, 3):
        beats = model.view(chunks, 16 << 10, 1024, 0, lanes)
        assert len(beats) == model.CHANNELS * model.OUTPUT_ROWS // lanes
        n = 0
        for c in range(model.CHANNELS):
            for k in range(model.OUTPUT_ROWS // lanes):
                data, tag = beats[n]
                assert tag == (c << 7) | (lanes * k), (lanes, n, tag)
                for l in range(lanes):
                    assert (data >> (16 * l)) & 0xFFFF == c, (lanes, c, k, l, data)
                assert data >> (16 * lanes) == 0
                n += 1


def test_fill_mapping():
    rng = random.Random(11)
    direct = [[rng.randrange(-32768, 32768) for _ in range(model.ROWS)] for _ in range(model.CHANNELS)]
    conjugate = [[rng.randrange(-32768, 32768) for _ in range(model.ROWS)] for _ in range(model.CHANNELS)]
    chunks = model.fill_chunks(direct, conjugate)
    for _ in range(2000):
        q = rng.randrange(model.CHUNKS)
        j = rng.randrange(32)
        row = rng.randrange(model.ROWS)
        assert model.sample_at(chunks[q][0], j, row) == direct[32 * q + j][row]
        assert model.sample_at(chunks[q][1], j, row) == conjugate[959 - 32 * q - j][row]
    assert model.sample_at(chunks[0][0], 0, -1) == 0
    assert model.sample_at(chunks[0][0], 0, 128) == 0


def test_position_matches_view():
    rng = random.Random(13)
    origin, pitch, slope, direct, conjugate = model.random_view(rng)
    chunks = model.fill_chunks(direct, conjugate)
    beats = model.view(chunks[:1], origin, pitch, slope)
    for n in (0, 1, 47, 48, 1535):
        c, k = divmod(n, 48)
        results = model.position(chunks[0][0], chunks[0][1], c, 2 * k, origin, pitch, slope)
        assert model.beat(results, c, 2 * k) == beats[n]


def test_committed_vectors():
    with tempfile.TemporaryDirectory() as scratch:
        model.write_vectors(scratch, VECTOR_SEED, VECTOR_COUNT)
        for name in ("weight_unit", "reciprocal", "lane"):
            with open(os.path.join(scratch, f"{name}.txt")) as handle:
                fresh = handle.read()
            with open(os.path.join(CASES, f"{name}.txt")) as handle:
                committed = handle.read()
            assert fresh == committed, f"tests/cases/{name}.txt differs from the model"


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
