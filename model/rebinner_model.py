#!/usr/bin/env python3
import argparse
import functools
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "rebinner_tables_pkg.sv")

CHANNELS = 960
ROWS = 128
OUTPUT_ROWS = 96
CHUNKS = 30
CHUNK_CHANNELS = 32
WORDS_PER_HALF = 512

_tables = None


def load_tables(path=PACKAGE_PATH):
    with open(path) as handle:
        text = handle.read()
    found = {}
    pattern = re.compile(r"function\s+automatic\s+logic\s+signed\s+\[(\d+):0\]\s+(\w+)\s*\(input\s+logic\s+\[(\d+):0\]\s+index\);(.*?)endfunction", re.S)
    for width, name, address, body in pattern.findall(text):
        entries = re.findall(r"(\d+)'d(\d+):\s*\w+\s*=\s*(-?)\d+'sd(\d+);", body)
        values = [int(sign + digits) for _, _, sign, digits in entries]
        if [int(index) for _, index, _, _ in entries] != list(range(1 << (int(address) + 1))):
            raise ValueError(f"{name} does not list every entry in order")
        found[name.upper()] = values
    return dict(
        kernel=dict(c0=found["KERNEL_C0"], c1=found["KERNEL_C1"], c2=found["KERNEL_C2"]),
        recip=dict(c0=found["RECIP_C0"], c1=found["RECIP_C1"], c2=found["RECIP_C2"]),
    )


def tables():
    global _tables
    if _tables is None:
        _tables = load_tables()
    return _tables


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# kernel and reciprocal polynomials

def kernel_polynomial(x, coefficients):
    a = x >> 6
    b = x >> 7
    t = x & 0x3F
    p2 = (coefficients["c2"][b] * t) >> 6
    p1 = ((coefficients["c1"][a] + p2) * t) >> 6
    return min(max((coefficients["c0"][a] + p1 + 8) >> 4, 0), 1023)


def reciprocal_polynomial(m, coefficients):
    a = m >> 7
    b = m >> 8
    t = m & 0x7F
    p2 = (coefficients["c2"][b] * t) >> 7
    p1 = ((coefficients["c1"][a] + p2) * t) >> 7
    return (coefficients["c0"][a] + p1 + 8) >> 4


def kernel_argument(d, kscale_value):
    return (d * kscale_value) >> 12


def weight(d, kscale_value):
    x = kernel_argument(d, kscale_value)
    if x >= 1024:
        return 0
    return kernel_polynomial(x, tables()["kernel"])


def reciprocal(s):
    # s = 0 gives (65536, 0), as the leading-one detector reads zero as bit 0
    if s == 0:
        return 65536, 0
    e = s.bit_length() - 1
    m = (s << (12 - e)) & 0xFFF
    return reciprocal_polynomial(m, tables()["recip"]), e


@functools.lru_cache(maxsize=None)
def kscale(pitch):
    if pitch == 0:
        value = 4096
    else:
        r, e = reciprocal(pitch)
        value = min(4096, (r * 52429 + (1 << (9 + e))) >> (10 + e))
    return value, value == 4096


# lane arithmetic

def rnd(p, s):
    half = 1 << (s - 1)
    if p >= 0:
        return (p + half) >> s
    return -((-p + half) >> s)


def sat16(value):
    return max(-32768, min(32767, value))


def lane_sums(samples, weights, use):
    acc = 0
    s = 0
    for sample, w, used in zip(samples, weights, use):
        if used:
            acc += sample * w
            s += w
    return acc, s


def quotient(acc, s):
    """Rounded quotient before saturation."""
    if s == 0:
        return 0
    r, e = reciprocal(s)
    return rnd(acc * r, 16 + e)


def normalize(acc, s):
    return sat16(quotient(acc, s))


def clamped(q):
    return q != sat16(q)


def clamp_bits(q):
    """The lane's clamp test on bits 17 and 15 of the 18-bit quotient register."""
    q &= (1 << 18) - 1
    return bool(((q >> 17) ^ (q >> 15)) & 1)


def lane_quotient(sample_direct, sample_conjugate, weight_direct, weight_conjugate, use_direct, use_conjugate):
    acc, s = lane_sums(list(sample_direct) + list(sample_conjugate),
                       list(weight_direct) + list(weight_conjugate),
                       list(use_direct) + list(use_conjugate))
    return quotient(acc, s)


def lane(sample_direct, sample_conjugate, weight_direct, weight_conjugate, use_direct, use_conjugate):
    return sat16(lane_quotient(sample_direct, sample_conjugate, weight_direct, weight_conjugate,
                               use_direct, use_conjugate))


def full_scale_extremes():
    """Lowest and highest rounded quotient over every weight sum of eight 10-bit weights.

    For one weight sum the quotient rises with the accumulator, so full-scale samples give its ends.
    """
    low = high = 0
    for s in range(1, 8 * 1023 + 1):
        low = min(low, quotient(-32768 * s, s))
        high = max(high, quotient(32767 * s, s))
    return low, high


def clamping_weight_sums():
    """Weight sums whose quotient clamps with every sample at full scale, the same for either sign."""
    return [s for s in range(1, 8 * 1023 + 1)
            if clamped(quotient(32767 * s, s)) or clamped(quotient(-32768 * s, s))]


# geometry

def geometry(c, r0, origin, pitch, slope):
    h = slope * (2 * c - 959)
    pg = (pitch * h) >> 14
    u_d = origin + (r0 << 10) + pg
    u_c = origin + (r0 << 10) - (pitch << 6) - pg
    for u in (u_d, u_c):
        assert -(1 << 21) <= u < (1 << 21)
    return dict(H=h, PG=pg, u_d=u_d, u_c=u_c,
                n_d=u_d >> 10, f_d=u_d & 0x3FF, n_c=u_c >> 10, f_c=u_c & 0x3FF)


def distances(f):
    return (1024 + f, f, 1024 - f, 2048 - f)


@functools.lru_cache(maxsize=None)
def tap_weights(f, kscale_value):
    return tuple(weight(d, kscale_value) for d in distances(f))


def tap_rows(n, lane_index):
    return [n + lane_index - 1 + i for i in range(4)]


def tap_use(n, lane_index, partial):
    use = []
    for i, row in enumerate(tap_rows(n, lane_index)):
        outer = i in (0, 3)
        use.append(0 <= row < ROWS and not (outer and partial))
    return use


# view buffer words

def word_address(j, o):
    return (j << 4) | o


def pack_octet(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * i)
    return word


def sample_at(words, j, row):
    if not 0 <= row < ROWS:
        return 0
    word = words[word_address(j, row >> 3)]
    return signed(word >> (16 * (row & 7)), 16)


def fill_chunks(direct, conjugate):
    """Fill words of a view, from direct[c][row] and conjugate[c][row] indexed by their own channels."""
    chunks = []
    for q in range(CHUNKS):
        banks = []
        for source, mirrored in ((direct, False), (conjugate, True)):
            words = [0] * WORDS_PER_HALF
            for j in range(CHUNK_CHANNELS):
                c = CHUNK_CHANNELS * q + j
                channel = CHANNELS - 1 - c if mirrored else c
                for o in range(ROWS // 8):
                    words[word_address(j, o)] = pack_octet(source[channel][8 * o:8 * o + 8])
            banks.append(words)
        chunks.append(tuple(banks))
    return chunks


# positions and views

def position_quotients(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
    """Lane quotients of one position before saturation, slot j = c mod 32 in both banks."""
    kscale_value, partial = kscale(pitch)
    j = c % CHUNK_CHANNELS
    g = geometry(c, r0, origin, pitch, slope)
    weight_direct = tap_weights(g["f_d"], kscale_value)
    weight_conjugate = tap_weights(g["f_c"], kscale_value)
    quotients = []
    for l in range(lanes):
        sample_direct = [sample_at(direct_words, j, row) for row in tap_rows(g["n_d"], l)]
        sample_conjugate = [sample_at(conjugate_words, j, row) for row in tap_rows(g["n_c"], l)]
        quotients.append(lane_quotient(sample_direct, sample_conjugate, weight_direct, weight_conjugate,
                                       tap_use(g["n_d"], l, partial), tap_use(g["n_c"], l, partial)))
    return quotients


def position(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
    """Lane results of one position, slot j = c mod 32 in both banks."""
    return [sat16(q) for q in position_quotients(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)]


def position_saturation(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes=2):
    """Saturation flag of each lane of one position."""
    return [clamped(q) for q in position_quotients(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)]


def beat(results, c, r0):
    data = 0
    for l, y in enumerate(results):
        data |= (y & 0xFFFF) << (16 * l)
    return data, ((c & 0x3FF) << 7) | (r0 & 0x7F)


def view_positions(chunks, lanes):
    """Positions (direct words, conjugate words, c, r0) of a view in issue order."""
    if not 1 <= lanes <= 3:
        raise ValueError("lanes must be 1 to 3")
    for q, (direct_words, conjugate_words) in enumerate(chunks):
        for j in range(CHUNK_CHANNELS):
            c = CHUNK_CHANNELS * q + j
            for k in range(OUTPUT_ROWS // lanes):
                yield direct_words, conjugate_words, c, lanes * k


def view(chunks, origin, pitch, slope, lanes=2):
    """Ordered beats (data, tag) of one view from its 30 chunks of (direct words, conjugate words).

    origin and slope are signed integers, pitch unsigned, all in register units.
    """
    beats = []
    for direct_words, conjugate_words, c, r0 in view_positions(chunks, lanes):
        results = position(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)
        beats.append(beat(results, c, r0))
    return beats


def view_saturation(chunks, origin, pitch, slope, lanes=2):
    """Sticky saturation flags of one view (lane l in bit l) and the (c, r0, lane flags) of each
    position that sets one."""
    flags = 0
    positions = []
    for direct_words, conjugate_words, c, r0 in view_positions(chunks, lanes):
        lane_flags = position_saturation(direct_words, conjugate_words, c, r0, origin, pitch, slope, lanes)
        if any(lane_flags):
            flags |= bits_of(lane_flags)
            positions.append((c, r0, lane_flags))
    return flags, positions


# unit test vectors

def packed(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def bits_of(flags):
    return sum(1 << i for i, flag in enumerate(flags) if flag)


def random_pitch(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0, 1, 819, 820, 1024, 4095])
    if choice < 0.5:
        return rng.randrange(0, 820)
    return rng.randrange(820, 4096)


def random_sample(rng):
    if rng.random() < 0.2:
        return rng.choice([-32768, -32767, -1, 0, 1, 32766, 32767])
    return rng.randrange(-32768, 32768)


def weight_unit_cases(rng, count):
    lines = ["# generated by model/rebinner_model.py vectors",
             "# frac_direct frac_conjugate kscale partial weight_direct weight_conjugate",
             "# weights are packed with tap i in bits 10i+9:10i, taps 0 and 3 are not checked when partial is 1"]
    fixed = [(0, 0, 0), (0, 1023, 1024), (512, 512, 3277), (1023, 0, 819), (0, 0, 1), (1, 1023, 4095)]
    for n in range(count):
        if n < len(fixed):
            frac_direct, frac_conjugate, pitch = fixed[n]
        else:
            frac_direct = rng.randrange(1024)
            frac_conjugate = rng.randrange(1024)
            pitch = random_pitch(rng)
        kscale_value, partial = kscale(pitch)
        wd = tap_weights(frac_direct, kscale_value)
        wc = tap_weights(frac_conjugate, kscale_value)
        lines.append(f"{frac_direct:03x} {frac_conjugate:03x} {kscale_value:04x} {int(partial)} "
                     f"{packed(wd, 10):010x} {packed(wc, 10):010x}")
    return lines


def reciprocal_cases(rng, count):
    lines = ["# generated by model/rebinner_model.py vectors",
             "# value mantissa shift"]
    fixed = [0, 1, 2, 3, 4095, 4096, 4097, 8183, 8184, 8191] + [1 << e for e in range(13)]
    values = fixed + [rng.randrange(1, 8192) for _ in range(count - len(fixed))]
    for s in values[:count]:
        r, e = reciprocal(s)
        lines.append(f"{s:04x} {r:05x} {e:x}")
    return lines


def random_lane(rng):
    f_direct = rng.randrange(1024)
    f_conjugate = rng.randrange(1024)
    kind = rng.random()
    if kind < 0.6:
        kscale_value, partial = kscale(random_pitch(rng))
        weight_direct = tap_weights(f_direct, kscale_value)
        weight_conjugate = tap_weights(f_conjugate, kscale_value)
        use_direct = [rng.random() > 0.1 and not (partial and i in (0, 3)) for i in range(4)]
        use_conjugate = [rng.random() > 0.1 and not (partial and i in (0, 3)) for i in range(4)]
    else:
        weight_direct = [rng.randrange(1024) for _ in range(4)]
        weight_conjugate = [rng.randrange(1024) for _ in range(4)]
        use_direct = [rng.random() > 0.3 for _ in range(4)]
        use_conjugate = [rng.random() > 0.3 for _ in range(4)]
    if rng.random() < 0.1:
        level = random_sample(rng)
        sample_direct = [level] * 4
        sample_conjugate = [level] * 4
    else:
        sample_direct = [random_sample(rng) for _ in range(4)]
        sample_conjugate = [random_sample(rng) for _ in range(4)]
    return sample_direct, sample_conjugate, weight_direct, weight_conjugate, use_direct, use_conjugate


def lane_fixed_cases():
    none = [False] * 4
    cases = []
    # ties at +-0.5 and +-1.5 must round away from zero
    for a, b in ((0, 1), (0, -1), (1, 2), (-1, -2), (2, -3)):
        cases.append(([a, b, 0, 0], [0] * 4, [1, 1, 0, 0], [0] * 4, [True, True, False, False], none))
    # empty weight sum, all masked with live operands
    cases.append(([-32768] * 4, [32767] * 4, [1023] * 4, [1023] * 4, none, none))
    cases.append(([123, -45, 6, 7], [8, 9, 10, 11], [0] * 4, [0] * 4, [True] * 4, [True] * 4))
    # full scale with every tap
    cases.append(([-32768] * 4, [-32768] * 4, [1023] * 4, [1023] * 4, [True] * 4, [True] * 4))
    cases.append(([32767] * 4, [32767] * 4, [1023] * 4, [1023] * 4, [True] * 4, [True] * 4))
    cases.append(([32767] * 4, [32767] * 4, [1, 2, 3, 5], [7, 11, 13, 17], [True] * 4, [True] * 4))
    return cases


def lane_cases(rng, count):
    lines = ["# generated by model/rebinner_model.py vectors",
             "# sample_direct sample_conjugate weight_direct weight_conjugate use_direct use_conjugate result",
             "# samples and weights are packed with tap i in the low bits first, use bit i is tap i"]
    cases = lane_fixed_cases()
    while len(cases) < count:
        cases.append(random_lane(rng))
    for sd, sc, wd, wc, ud, uc in cases[:count]:
        y = lane(sd, sc, wd, wc, ud, uc)
        lines.append(f"{packed(sd, 16):016x} {packed(sc, 16):016x} {packed(wd, 10):010x} "
                     f"{packed(wc, 10):010x} {bits_of(ud):x} {bits_of(uc):x} {y & 0xFFFF:04x}")
    return lines


def write_vectors(out, seed, count):
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    for name, generator in (("weight_unit", weight_unit_cases), ("reciprocal", reciprocal_cases),
                            ("lane", lane_cases)):
        lines = generator(rng, count)
        lines[0] += f" --seed {seed} --count {count}"
        with open(os.path.join(out, f"{name}.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# whole view files

def random_view(rng):
    origin = rng.randrange(-8 << 10, 40 << 10)
    pitch = random_pitch(rng)
    slope = rng.randrange(-2048, 2048) if rng.random() < 0.1 else rng.randrange(-256, 256)
    direct = [[random_sample(rng) for _ in range(ROWS)] for _ in range(CHANNELS)]
    conjugate = [[random_sample(rng) for _ in range(ROWS)] for _ in range(CHANNELS)]
    return origin, pitch, slope, direct, conjugate


def write_view(out, seed, lanes, origin=None, pitch=None, slope=None):
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    drawn_origin, drawn_pitch, drawn_slope, direct, conjugate = random_view(rng)
    origin = drawn_origin if origin is None else origin
    pitch = drawn_pitch if pitch is None else pitch
    slope = drawn_slope if slope is None else slope
    chunks = fill_chunks(direct, conjugate)
    header = f"# generated by model/rebinner_model.py view --seed {seed} --lanes {lanes}"
    with open(os.path.join(out, "parameters.txt"), "w") as handle:
        kscale_value, partial = kscale(pitch)
        handle.write(f"{header}\n# origin pitch slope kscale partial\n"
                     f"{origin & 0xFFFFF:05x} {pitch:03x} {slope & 0xFFF:03x} {kscale_value:04x} {int(partial)}\n")
    for bank, name in ((0, "fill_direct.txt"), (1, "fill_conjugate.txt")):
        with open(os.path.join(out, name), "w") as handle:
            handle.write(f"{header}\n# half address data, in stream order\n")
            for q, pair in enumerate(chunks):
                for address, word in enumerate(pair[bank]):
                    handle.write(f"{q & 1:x} {address:03x} {word:032x}\n")
    digits = 4 * lanes
    with open(os.path.join(out, "beats.txt"), "w") as handle:
        handle.write(f"{header}\n# data tag, in output order\n")
        for data, tag in view(chunks, origin, pitch, slope, lanes):
            handle.write(f"{data:0{digits}x} {tag:05x}\n")


def main():
    parser = argparse.ArgumentParser(description="Reference model of the rebinner.")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="unit test vectors for weight_unit, reciprocal and lane")
    vectors.add_argument("--out", required=True)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--count", type=int, default=2000)
    whole = commands.add_parser("view", help="fill streams and expected beats of one random view")
    whole.add_argument("--out", required=True)
    whole.add_argument("--seed", type=int, default=1)
    whole.add_argument("--lanes", type=int, default=2)
    whole.add_argument("--origin", type=int)
    whole.add_argument("--pitch", type=int)
    whole.add_argument("--slope", type=int)
    args = parser.parse_args()

    if args.command == "vectors":
        write_vectors(args.out, args.seed, args.count)
    else:
        write_view(args.out, args.seed, args.lanes, args.origin, args.pitch, args.slope)
    return 0


if __name__ == "__main__":
    sys.exit(main())
