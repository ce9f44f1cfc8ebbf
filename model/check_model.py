#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py  Self-checks of the reference model
# ----------------------------------------------------------------------------

import argparse
import cmath
import dataclasses
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fpc_model as model
import gen_cases as cases

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Deliberately bad inputs
# ----------------------------------------------------------------------------

PLAIN_MAGNITUDE = ((1024, 512),)

# Phases 3 and 5 swapped and the centre of phase 4 raised by 256
BAD_KERNEL = (
    model.KERNEL[0], model.KERNEL[1], model.KERNEL[2], model.KERNEL[5],
    (-16, 400, 144, -16), model.KERNEL[3], model.KERNEL[6], model.KERNEL[7],
)

BAD_CORDIC = model.CORDIC_ANGLES[:3] + (1397,) + model.CORDIC_ANGLES[4:]

GOOD_TABLES = model.DEFAULT_TABLES
BAD_TABLES = model.Tables(magnitude=PLAIN_MAGNITUDE, kernel=BAD_KERNEL, cordic=BAD_CORDIC)


# ----------------------------------------------------------------------------
# Magnitude
# ----------------------------------------------------------------------------

def magnitude_error(lines, points=200000):
    low = (math.inf, 0.0)
    high = (-math.inf, 0.0)
    for i in range(points + 1):
        angle = math.pi / 4 * i / points
        estimate = max(a * math.cos(angle) + b * math.sin(angle) for a, b in lines) / 1024
        error = 100 * (estimate - 1)
        low = min(low, (error, angle))
        high = max(high, (error, angle))
    return low, high


def check_magnitude(tables):
    low, high = magnitude_error(tables.magnitude)
    plain_low, plain_high = magnitude_error(PLAIN_MAGNITUDE)
    report = [
        f"tangent lines  {low[0]:+.3f}% at {math.degrees(low[1]):5.2f} deg, "
        f"{high[0]:+.3f}% at {math.degrees(high[1]):5.2f} deg (limits -0.40% and +0.44%)",
        f"max + min/2    {plain_low[0]:+.3f}% to {plain_high[0]:+.3f}%",
    ]
    return low[0] >= -0.40 and high[0] <= 0.44, report


# ----------------------------------------------------------------------------
# Best lag under a phase advance
# ----------------------------------------------------------------------------

def phase_advance_pair():
    # Identical responses with a 4-tap Gaussian envelope centred on the STS
    # edge and a phase that advances 26.6 degrees per tap, where lo/hi of
    # the lags next to the peak is 0.5 and max + min/2 reads 11.8% high
    fp = 100
    values = [12000 * math.exp(-((n - fp - 7.5) / 4.0) ** 2 / 2) * cmath.exp(1j * math.radians(26.6) * n)
              for n in range(model.TAPS)]
    taps = cases.words_from(values)
    return model.Frame(taps, fp), model.Frame(list(taps), fp)


def check_best_lag(tables):
    ipt, sts = phase_advance_pair()
    result = model.check_pair(ipt, sts, tables=tables)
    plain = model.check_pair(ipt, sts, tables=dataclasses.replace(GOOD_TABLES, magnitude=PLAIN_MAGNITUDE))

    def row(label, r):
        around = " ".join(f"m[{lag:+d}]={r.lag_magnitude[lag]}" for lag in (-1, 0, 1))
        return f"{label:14} best lag {r.best_lag:+d}, L {r.lag:+d}, {around}, {model.describe_flags(r.verdict)}"

    report = [row("tested table", result), row("max + min/2", plain)]
    return result.best_lag == 0 and plain.best_lag != 0, report


# ----------------------------------------------------------------------------
# Fine lag
# ----------------------------------------------------------------------------

def check_fine_lag(tables):
    worst = (0.0, 0.0, 0.0)
    total = 0.0
    count = 0
    for base in (0.0, 0.3, -0.45):
        for phase in (0.7, -2.2):
            ipt = model.Frame(cases.render([cases.Path(100 + base, cmath.rect(9000, phase))]), 100)
            for step in range(-96, 97):
                delay = step / 64
                sts = model.Frame(cases.render([cases.Path(100 + base + delay, cmath.rect(9000, phase))]), 100)
                result = model.check_pair(ipt, sts, tables=tables)
                error = result.lag / 8 + delay
                total += abs(error)
                count += 1
                worst = max(worst, (abs(error), delay, base))

    report = [f"{count} fractional delays from -1.5 to +1.5 tap: mean |error| {total / count:.4f} tap, "
              f"worst {worst[0]:.4f} tap at delay {worst[1]:+.4f} (pulse at +{worst[2]:.2f}), limit 0.125"]
    return worst[0] <= 0.125, report


# ----------------------------------------------------------------------------
# Kernel and aligned edge
# ----------------------------------------------------------------------------

def cubic_weight(x, a=-0.5):
    x = abs(x)
    if x <= 1:
        return (a + 2) * x ** 3 - (a + 3) * x ** 2 + 1
    if x < 2:
        return a * (x ** 3 - 5 * x ** 2 + 8 * x - 4)
    return 0.0


def check_kernel(tables):
    ok = True
    report = []
    for p, row in enumerate(tables.kernel):
        exact = [256 * cubic_weight(t - p / 8) for t in range(-1, 3)]
        rounded = [math.floor(value + 0.5) for value in exact]
        adjusted = [t for t, (h, r) in enumerate(zip(row, rounded), start=-1) if h != r]
        row_ok = sum(row) == 256 and all(abs(h - value) < 1.5 for h, value in zip(row, exact))
        row_ok = row_ok and all(abs(t) <= 1 for t in adjusted) and len(adjusted) <= 1
        ok = ok and row_ok
        note = f"adjusted tap {adjusted[0]:+d}" if adjusted else "as rounded"
        report.append(f"phase {p}  {str(row):24} sum {sum(row):3}  {note:17} {'ok' if row_ok else 'FAIL'}")
    return ok, report


def check_aligned_bound(tables):
    ok = True
    report = []
    for p, row in enumerate(tables.kernel):
        # worst-case windows from the signs of the coefficients
        high = [127 if h > 0 else -128 for h in row]
        low = [-128 if h > 0 else 127 for h in row]
        bound_high = (sum(h * x for h, x in zip(row, high)) + 128) >> 8
        bound_low = (sum(h * x for h, x in zip(row, low)) + 128) >> 8

        # the model must reach the bound on such a window
        reached = []
        for pattern in (high, low):
            window = [(0, 0)] * model.WINDOW_TAPS
            for t, value in enumerate(pattern, start=-1):
                window[model.FIRST_PATH + 1 + t] = (value, 0)
            try:
                aligned = model.align_edge(window, 1, p, tables.kernel)
                reached.append(aligned[0][0])
            except model.WidthError as error:
                reached.append(str(error))

        row_ok = -160 <= bound_low and bound_high <= 160 and reached == [bound_high, bound_low]
        ok = ok and row_ok
        report.append(f"phase {p}  a in {bound_low:+4d} to {bound_high:+4d}  model {reached}  {'ok' if row_ok else 'FAIL'}")
    return ok, report


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def check_cordic(tables):
    # The iterations carry no guard bits, so the error grows as |z| falls;
    # the limit applies from |z| = 2048, about two first paths of amplitude 45
    expected = tuple(round(math.atan(2.0 ** -i) * 32768 / math.pi) for i in range(12))
    ok = tables.cordic == expected
    report = [f"angle table {'matches' if ok else 'differs from'} round(atan(2^-i) * 32768 / pi)"]

    even = 0
    errors = []
    for radius in (128, 512, 2048, 8192, 40000):
        worst = 0.0
        for step in range(4096):
            angle = 2 * math.pi * step / 4096
            zr = round(radius * math.cos(angle))
            zi = round(radius * math.sin(angle))
            dphi, _ = model.cordic_vector(zr, zi, tables.cordic)
            exact = math.atan2(zi, zr) * 32768 / math.pi
            worst = max(worst, abs((dphi - exact + 32768) % 65536 - 32768))
            even += dphi % 2 == 0
        errors.append(f"|z| {radius} {worst:.1f}")
        ok = ok and (radius < 2048 or worst <= 16)

    report.append("worst error in binary-angle units: " + ", ".join(errors) + " (limit 16 from |z| 2048)")
    report.append(f"even results {even} (every result is odd)")
    return ok and even == 0, report


# ----------------------------------------------------------------------------
# Threshold margins on realistic pairs
# ----------------------------------------------------------------------------

# An edge shape change alone is not a distance reduction, so it is held to a
# lower detection rate than the attacks that move the first path
ATTACKS = (
    ("early path 1 tap",    0.95, lambda rng: cases.attack_early_path(rng, 1.0, rng.uniform(0.4, 1.5))),
    ("early path 2 taps",   0.95, lambda rng: cases.attack_early_path(rng, 2.0, rng.uniform(0.4, 1.5))),
    ("early path 3 taps",   0.95, lambda rng: cases.attack_early_path(rng, 3.0, rng.uniform(0.4, 1.5))),
    ("first path rotated",  0.95, lambda rng: cases.attack_first_path_phase(rng, rng.choice((-1, 1)) * rng.uniform(45, 135))),
    ("gain 2x or 0.5x",     0.95, lambda rng: cases.attack_gain(rng, rng.choice((2.0, 0.5)))),
    ("edge shape",          0.90, cases.attack_edge_shape),
    ("content shift 3",     1.00, lambda rng: cases.attack_residual_lag(rng, rng.choice((-3.0, 3.0)))),
    ("index and content 3", 1.00, lambda rng: cases.attack_replay_shift(rng, 3)),
)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def check_margins(config, consistent=2000, attacks=200):
    rng = random.Random(77)
    results = []
    for _ in range(consistent):
        ipt, sts, _ = cases.consistent_pair(rng)
        results.append(model.check_pair(ipt, sts, config))

    phase = [abs(r.dphi) for r in results]
    ratio = [256 * r.amp_ipt / r.amp_sts for r in results if r.amp_sts]
    sad = [256 * r.sad / (r.amp_ipt * r.amp_sts) for r in results if r.amp_ipt and r.amp_sts]
    lag = [abs(r.lag) for r in results]
    delta = [abs(r.delta) for r in results]

    def spread(values):
        return "  ".join(f"{percentile(values, q):8.1f}" for q in (0.5, 0.9, 0.99, 0.999, 1.0))

    def low_spread(values):
        return "  ".join(f"{percentile(values, 1 - q):8.1f}" for q in (0.5, 0.9, 0.99, 0.999, 1.0))

    report = [
        f"{consistent} consistent pairs (workload channel model), threshold against percentiles",
        f"{'metric':22} {'limit':>8}  {'50%':>8}  {'90%':>8}  {'99%':>8}  {'99.9%':>8}  {'max':>8}",
        f"{'|dphi|':22} {config.phase_max:8}  {spread(phase)}",
        f"{'256 amp_ipt/amp_sts':22} {config.ratio_hi:8}  {spread(ratio)}",
        f"{'  lower side':22} {config.ratio_lo:8}  {low_spread(ratio)}",
        f"{'256 sad/(amp amp)':22} {config.sad_limit:8}  {spread(sad)}",
        f"{'|L|':22} {config.lag_max:8}  {spread(lag)}",
        f"{'|delta|':22} {config.fp_delta_max:8}  {spread(delta)}",
    ]

    false_alarm = sum(not r.flags["pass"] for r in results) / consistent
    position_alarm = sum(r.flags["lag_fail"] or r.flags["delta_fail"] or r.flags["lag_range"] for r in results)
    by_flag = {name: sum(r.flags[name] for r in results) for name in model.CONSISTENCY_FAILURES + model.INPUT_ERRORS}
    report.append(f"false alarms {100 * false_alarm:.2f}% "
                  f"({', '.join(f'{name} {count}' for name, count in by_flag.items() if count)})")
    ok = false_alarm <= 0.03 and position_alarm == 0

    def alarm(r, phase_max):
        others = any(r.flags[name] for name in model.CONSISTENCY_FAILURES if name != "phase_fail")
        return r.flags["error"] or others or abs(r.dphi) > phase_max

    for phase_max in (0x0800, 0x1000):
        rate = sum(alarm(r, phase_max) for r in results) / consistent
        report.append(f"false alarms with PHASE_MAX {phase_max:#06x} would be {100 * rate:.2f}%")

    for name, minimum, make in ATTACKS:
        detected = 0
        for _ in range(attacks):
            ipt, sts = make(rng)
            detected += model.check_pair(ipt, sts, config).flags["attack"]
        rate = detected / attacks
        ok = ok and rate >= minimum
        report.append(f"attack {name:22} detected {100 * rate:6.2f}% of {attacks} (at least {100 * minimum:.0f}%)")
    return ok, report


# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------

def extreme_frame(rng, fp):
    choices = (-32768, -32767, 32767, 32640, -32640, 0)
    taps = [model.pack_tap(rng.choice(choices), rng.choice(choices)) for _ in range(model.TAPS)]
    return model.Frame(taps, fp)


def check_widths(tables):
    rng = random.Random(5)
    frames = [(model.Frame([model.pack_tap(-32768, -32768)] * model.TAPS, 100),) * 2,
              (model.Frame([model.pack_tap(32767, 32767)] * model.TAPS, 100),) * 2]
    for _ in range(300):
        fp = rng.randint(0, 255)
        frames.append((extreme_frame(rng, fp), extreme_frame(rng, fp + rng.randint(-2, 2) if 2 <= fp <= 253 else fp)))

    # every fine offset on random full-scale windows
    for d in model.FINE_RANGE:
        window = [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(model.WINDOW_TAPS)]
        try:
            model.align_edge(window, 0, d, tables.kernel)
        except model.WidthError as error:
            return False, [f"width exceeded at fine offset {d:+d}: {error}"]

    widest = dict(candidate=0, sad=0, peak=0)
    for ipt, sts in frames:
        try:
            result = model.check_pair(ipt, sts, tables=tables)
        except model.WidthError as error:
            return False, [f"width exceeded: {error}"]
        candidates = [abs(v) for v in result.fine_candidates.values()] or [0]
        widest["candidate"] = max(widest["candidate"], max(candidates))
        widest["sad"] = max(widest["sad"], result.sad)
        widest["peak"] = max(widest["peak"], result.lag_magnitude[result.best_lag])

    report = [f"{len(frames)} extreme pairs within the stated widths",
              f"largest |v[d]| {widest['candidate']} ({widest['candidate'].bit_length() + 1} bits signed), "
              f"sad {widest['sad']} ({widest['sad'].bit_length()} bits), m[l*] {widest['peak']}"]
    return True, report


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def check_cases(corrupt):
    directories = [ROOT / "tests" / "cases" / name for name in cases.SUITES]
    missing = [str(d) for d in directories if not (d / "count.hex").exists()]
    if missing:
        return False, [f"missing suite {name}" for name in missing]

    ok = True
    report = []
    for directory in directories:
        pairs = model.read_suite(directory)
        if corrupt:
            ipt, sts, config, verdict, metrics = pairs[0]
            pairs[0] = (ipt, sts, config, verdict ^ 1, metrics)
        mismatches = []
        for index, (ipt, sts, config, verdict, metrics) in enumerate(pairs):
            result = model.check_pair(ipt, sts, config, index % 256)
            if (result.verdict, result.metrics) != (verdict, metrics):
                mismatches.append(index)
        ok = ok and not mismatches
        report.append(f"{directory.name:9} {len(pairs):3} pairs, mismatches {mismatches or 'none'}")
    return ok, report


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="feed every check its corrupted input, which must make each one fail")
    args = parser.parse_args()

    bad = args.selftest_bad
    tables = BAD_TABLES if bad else GOOD_TABLES
    config = model.Config(phase_max=0x0200) if bad else model.Config()

    checks = (
        ("magnitude error",       lambda: check_magnitude(tables)),
        ("best lag under phase",  lambda: check_best_lag(tables)),
        ("fine lag",              lambda: check_fine_lag(tables)),
        ("kernel phases",         lambda: check_kernel(tables)),
        ("aligned edge bound",    lambda: check_aligned_bound(tables)),
        ("cordic",                lambda: check_cordic(tables)),
        ("widths",                lambda: check_widths(tables)),
        ("threshold margins",     lambda: check_margins(config)),
        ("committed cases",       lambda: check_cases(bad)),
    )

    failures = 0
    for name, check in checks:
        try:
            ok, report = check()
        except Exception as error:
            ok, report = False, [f"{type(error).__name__}: {error}"]
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}")
        for line in report:
            print(f"      {line}")

    print(f"{len(checks) - failures} of {len(checks)} checks passed{' (corrupted inputs)' if bad else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
