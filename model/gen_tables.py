#!/usr/bin/env python3
import argparse
import difflib
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rebinner_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "rebinner_tables_pkg.sv")

# table shapes and coefficient widths of the specification
KERNEL = dict(
    name="KERNEL",
    segments=16,
    fraction_bits=6,
    widths=(16, 13, 10),
    span=1024,
)
RECIP = dict(
    name="RECIP",
    segments=32,
    fraction_bits=7,
    widths=(22, 18, 12),
    span=4096,
)

SEARCH_C2 = 24
SEARCH_C1 = 48


def kernel_target(x):
    # weight in units of 1/16 LSB
    x = np.asarray(x, dtype=np.float64)
    return 16.0 * 1023.0 * (1.0 + np.cos(np.pi * x / 1024.0)) / 2.0


def recip_target(m):
    m = np.asarray(m, dtype=np.float64)
    return 16.0 * 65536.0 / (1.0 + m / 4096.0)


def horner(c0, c1, c2, t, shift):
    p2 = (c2 * t) >> shift
    p1 = ((c1 + p2) * t) >> shift
    return c0 + p1


def least_squares_pair(target, shift):
    # joint fit of two segments sharing c2, in the scaled evaluation form
    steps = len(target) // 2
    t = np.arange(steps, dtype=np.float64)
    u = t / (1 << shift)
    rows = np.zeros((2 * steps, 5))
    rows[:steps, 0] = 1.0
    rows[:steps, 1] = u
    rows[steps:, 2] = 1.0
    rows[steps:, 3] = u
    rows[:steps, 4] = u * u
    rows[steps:, 4] = u * u
    solution, *_ = np.linalg.lstsq(rows, target, rcond=None)
    return solution


def best_segment(target, c2, c1_centre, shift):
    # minimax over c1 (searched) and c0 (centred on the error band)
    t = np.arange(len(target), dtype=np.int64)
    p2 = (c2 * t) >> shift
    c1 = np.arange(c1_centre - SEARCH_C1, c1_centre + SEARCH_C1 + 1, dtype=np.int64)
    p1 = ((c1[:, None] + p2[None, :]) * t[None, :]) >> shift
    error = p1 - target[None, :]
    high = error.max(axis=1)
    low = error.min(axis=1)
    c0 = np.round(-(high + low) / 2.0).astype(np.int64)
    worst = np.maximum(np.abs(c0 + high), np.abs(c0 + low))
    k = int(np.argmin(worst))
    if k in (0, len(c1) - 1):
        raise RuntimeError("c1 search hit its window edge")
    return float(worst[k]), int(c0[k]), int(c1[k])


# The linear program of Migrating functionality from ROMs to embedded multipliers (section 2)
# is replaced by a search over integer coefficients that scores the exact fixed-point evaluation,
# so the truncating shifts are part of the minimax fit.
def fit(shape, target_fn):
    segments = shape["segments"]
    shift = shape["fraction_bits"]
    steps = 1 << shift
    target = target_fn(np.arange(shape["span"]))
    c0 = [0] * segments
    c1 = [0] * segments
    c2 = [0] * (segments // 2)
    worst = [0.0] * segments

    for b in range(segments // 2):
        pair = target[2 * b * steps:(2 * b + 2) * steps]
        start = least_squares_pair(pair, shift)
        best = None
        c2_centre = int(round(start[4]))
        for k in range(c2_centre - SEARCH_C2, c2_centre + SEARCH_C2 + 1):
            low = best_segment(pair[:steps], k, int(round(start[1])), shift)
            high = best_segment(pair[steps:], k, int(round(start[3])), shift)
            score = (max(low[0], high[0]), low[0] + high[0])
            if best is None or score < best[0]:
                best = (score, k, low, high)
        score, k, low, high = best
        if k in (c2_centre - SEARCH_C2, c2_centre + SEARCH_C2):
            raise RuntimeError("c2 search hit its window edge")
        c2[b] = k
        worst[2 * b], c0[2 * b], c1[2 * b] = low
        worst[2 * b + 1], c0[2 * b + 1], c1[2 * b + 1] = high

    return dict(c0=c0, c1=c1, c2=c2, fit_error=max(worst) / 16.0)


def check_widths(shape, tables):
    for column, width in zip(("c0", "c1", "c2"), shape["widths"]):
        limit = 1 << (width - 1)
        for value in tables[column]:
            if not -limit <= value < limit:
                raise SystemExit(
                    f"{shape['name']}_{column.upper()} value {value} does not fit {width} bits signed")


def evaluate_all(shape, tables):
    # exhaustive integer evaluation, returns (pre-rounding sum, result) per argument
    shift = shape["fraction_bits"]
    argument = np.arange(shape["span"], dtype=np.int64)
    a = argument >> shift
    b = argument >> (shift + 1)
    t = argument & ((1 << shift) - 1)
    c0 = np.array(tables["c0"], dtype=np.int64)[a]
    c1 = np.array(tables["c1"], dtype=np.int64)[a]
    c2 = np.array(tables["c2"], dtype=np.int64)[b]
    total = horner(c0, c1, c2, t, shift)
    return total, (total + 8) >> 4


def verify_kernel(tables):
    exact = kernel_target(np.arange(1024)) / 16.0
    _, result = evaluate_all(KERNEL, tables)
    weight = np.clip(result, 0, 1023)
    scalar = [rebinner_model.kernel_polynomial(x, tables) for x in range(1024)]
    if list(weight) != scalar:
        raise SystemExit("kernel: vector and scalar evaluation differ")
    rounded = np.floor(exact + 0.5)
    figures = dict(
        worst_rounded=int(np.max(np.abs(weight - rounded))),
        worst_exact=float(np.max(np.abs(weight - exact))),
        mismatches=int(np.count_nonzero(weight != rounded)),
        weight_zero=int(weight[0]),
    )
    if figures["worst_rounded"] > 1:
        raise SystemExit(f"kernel: weight off by {figures['worst_rounded']} LSB from round(1023 K)")
    if figures["weight_zero"] != 1023:
        raise SystemExit(f"kernel: weight at x = 0 is {figures['weight_zero']}, not 1023")
    return figures


def verify_recip(tables):
    exact = recip_target(np.arange(4096)) / 16.0
    _, result = evaluate_all(RECIP, tables)
    scalar = [rebinner_model.reciprocal_polynomial(m, tables) for m in range(4096)]
    if list(result) != scalar:
        raise SystemExit("reciprocal: vector and scalar evaluation differ")
    figures = dict(
        worst_exact=float(np.max(np.abs(result - exact))),
        mantissa_zero=int(result[0]),
    )
    if figures["worst_exact"] > 1.0:
        raise SystemExit(f"reciprocal: mantissa off by {figures['worst_exact']:.3f} LSB")
    if figures["mantissa_zero"] != 65536:
        raise SystemExit(f"reciprocal: mantissa at m = 0 is {figures['mantissa_zero']}, not 65536")
    return figures


def intermediate_bits(shape, tables):
    # signed width needed by each Horner intermediate, for the RTL
    shift = shape["fraction_bits"]
    argument = np.arange(shape["span"], dtype=np.int64)
    a = argument >> shift
    b = argument >> (shift + 1)
    t = argument & ((1 << shift) - 1)
    c0 = np.array(tables["c0"], dtype=np.int64)[a]
    c1 = np.array(tables["c1"], dtype=np.int64)[a]
    c2 = np.array(tables["c2"], dtype=np.int64)[b]
    p2 = (c2 * t) >> shift
    sum1 = c1 + p2
    p1 = (sum1 * t) >> shift
    sum0 = c0 + p1 + 8

    def bits(values):
        high = int(values.max())
        low = int(values.min())
        n = 1
        while not (-(1 << (n - 1)) <= low and high < (1 << (n - 1))):
            n += 1
        return n

    return dict(p2=bits(p2), c1_plus_p2=bits(sum1), p1=bits(p1), c0_plus_p1=bits(sum0))


def format_table(name, width, values):
    # a function with a case per entry, because Icarus has no unpacked array parameters
    address_bits = (len(values) - 1).bit_length()
    lines = [f"  function automatic logic signed [{width - 1}:0] {name}(input logic [{address_bits - 1}:0] index);",
             "    case (index)"]
    for index, value in enumerate(values):
        literal = f"{width}'sd{abs(value)}"
        lines.append(f"      {address_bits}'d{index}: {name} = {'-' if value < 0 else ''}{literal};")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines


def package_text(kernel, recip):
    lines = ["// generated by model/gen_tables.py, do not edit", "package rebinner_tables_pkg;", ""]
    for shape, tables in ((KERNEL, kernel), (RECIP, recip)):
        for column, width in zip(("c0", "c1", "c2"), shape["widths"]):
            lines += format_table(f"{shape['name'].lower()}_{column}", width, tables[column])
            lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def build():
    kernel = fit(KERNEL, kernel_target)
    recip = fit(RECIP, recip_target)
    check_widths(KERNEL, kernel)
    check_widths(RECIP, recip)
    figures = dict(kernel=verify_kernel(kernel), recip=verify_recip(recip))
    figures["kernel"]["fit_error"] = kernel["fit_error"]
    figures["recip"]["fit_error"] = recip["fit_error"]
    figures["kernel"]["bits"] = intermediate_bits(KERNEL, kernel)
    figures["recip"]["bits"] = intermediate_bits(RECIP, recip)
    return package_text(kernel, recip), figures


def report(figures):
    k = figures["kernel"]
    r = figures["recip"]
    print(f"kernel: fit error {k['fit_error']:.4f} LSB before rounding, "
          f"weight vs 1023 K(x) {k['worst_exact']:.4f} LSB, "
          f"vs its rounding {k['worst_rounded']} LSB at {k['mismatches']} of 1024 arguments")
    print(f"reciprocal: fit error {r['fit_error']:.4f} LSB before rounding, "
          f"mantissa vs 65536 / (1 + m / 4096) {r['worst_exact']:.4f} LSB")
    print("intermediate widths, kernel: " + ", ".join(f"{n} {v}" for n, v in k["bits"].items()))
    print("intermediate widths, reciprocal: " + ", ".join(f"{n} {v}" for n, v in r["bits"].items()))


def main():
    parser = argparse.ArgumentParser(description="Fit the kernel and reciprocal coefficient tables.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate and fail if the package differs from the committed one")
    parser.add_argument("--package", default=PACKAGE_PATH, help="package file to write or check")
    args = parser.parse_args()

    text, figures = build()
    report(figures)

    if not args.check:
        with open(args.package, "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.relpath(args.package)}")
        return 0

    with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as handle:
        handle.write(text)
        fresh = handle.name
    try:
        with open(fresh) as handle:
            fresh_text = handle.read()
        try:
            with open(args.package) as handle:
                committed = handle.read()
        except FileNotFoundError:
            print(f"{args.package} is missing")
            return 1
        if committed != fresh_text:
            sys.stdout.writelines(difflib.unified_diff(
                committed.splitlines(True), fresh_text.splitlines(True),
                args.package, "regenerated"))
            print(f"{args.package} differs from the generated tables")
            return 1
    finally:
        os.unlink(fresh)
    print(f"{args.package} matches the generated tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
