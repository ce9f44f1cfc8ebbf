#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fpc_model.py  Bit-exact reference model of the check
# ----------------------------------------------------------------------------

import argparse
import dataclasses
import pathlib
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TAPS          = 256
WINDOW_TAPS   = 48
EDGE_TAPS     = 32
WINDOW_BEFORE = 16
EDGE_BEFORE   = 8
FIRST_PATH    = 8
LAG_MIN       = -8
LAG_MAX       = 8
LAGS          = range(LAG_MIN, LAG_MAX + 1)
FINE_RANGE    = range(-7, 8)
EXPONENT_MAX  = 9

MAGNITUDE_LINES = (
    (1020, 128),
    (963,  361),
    (872,  545),
    (774,  677),
)

# Rows are phases p = 0 to 7, columns taps t = -1 to 2
KERNEL = (
    (0,   256, 0,   0),
    (-12, 247, 23,  -2),
    (-18, 222, 58,  -6),
    (-19, 186, 100, -11),
    (-16, 144, 144, -16),
    (-11, 100, 186, -19),
    (-6,  58,  222, -18),
    (-2,  23,  247, -12),
)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
QUARTER_TURN  = 16384

VERDICT_FLAGS = (
    "pass", "attack", "error", "phase_fail", "ratio_fail", "sad_fail",
    "lag_range", "delta_fail", "lag_fail", "ipt_len", "sts_len",
    "ipt_index", "sts_index", "zero_max", "zero_fp", "mem_fault",
)
INPUT_ERRORS = ("ipt_len", "sts_len", "ipt_index", "sts_index", "zero_max", "zero_fp")
CONSISTENCY_FAILURES = ("phase_fail", "ratio_fail", "sad_fail", "lag_range", "delta_fail", "lag_fail")


# ----------------------------------------------------------------------------
# Frames, configuration and tables
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Frame:
    taps: list
    fp: int
    beats: int = TAPS


@dataclasses.dataclass(frozen=True)
class Config:
    phase_max: int    = 0x0C00
    ratio_lo: int     = 0x00C0
    ratio_hi: int     = 0x0155
    sad_limit: int    = 0x0800
    fp_delta_max: int = 2
    lag_max: int      = 12
    origin: int       = 0


@dataclasses.dataclass(frozen=True)
class Tables:
    magnitude: tuple = MAGNITUDE_LINES
    kernel: tuple    = KERNEL
    cordic: tuple    = CORDIC_ANGLES


DEFAULT_TABLES = Tables()


class WidthError(ValueError):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def require_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{name} = {value} exceeds {bits} bits signed")
    return value


def require_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{name} = {value} exceeds {bits} bits unsigned")
    return value


def split_tap(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_tap(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def read_tap(frame, n):
    if n < 0 or n >= TAPS or n >= frame.beats:
        return (0, 0)
    return split_tap(frame.taps[n])


# ----------------------------------------------------------------------------
# Arithmetic primitives
# ----------------------------------------------------------------------------

def magnitude(a, b, lines=MAGNITUDE_LINES):
    hi = max(abs(a), abs(b))
    lo = min(abs(a), abs(b))
    return max(gain * hi + slope * lo for gain, slope in lines) >> 10


def block_exponent(maximum):
    s = 0
    while s < EXPONENT_MAX and maximum >= 1 << (s + 7):
        s += 1
    return s


def normalize(x, s):
    if s == 0:
        q = x
    else:
        r = (abs(x) + (1 << (s - 1))) >> s
        q = r if x >= 0 else -r
    return max(-128, min(127, q))


def interpolate(values, n, p, kernel=KERNEL):
    return sum(kernel[p][t + 1] * values(n + t) for t in range(-1, 3))


def kernel_point(d):
    return (0, d) if d >= 0 else (-1, 8 + d)


def cordic_vector(zr, zi, angles=CORDIC_ANGLES):
    if zr >= 0:
        x, y, phi = zr, zi, 0
    elif zi >= 0:
        x, y, phi = zi, -zr, QUARTER_TURN
    else:
        x, y, phi = -zi, zr, -QUARTER_TURN

    steps = [(x, y, phi)]
    for i, angle in enumerate(angles):
        if y >= 0:
            x, y, phi = x + (y >> i), y - (x >> i), phi + angle
        else:
            x, y, phi = x - (y >> i), y + (x >> i), phi - angle
        require_signed(x, 21, f"cordic x[{i}]")
        require_signed(y, 21, f"cordic y[{i}]")
        steps.append((x, y, phi))

    return to_signed(phi, 16), steps


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Result:
    config: Config
    sequence: int
    window_raw: list
    edge_raw: list
    block_max: int
    exponent: int
    window: list
    edge: list
    correlation: dict
    lag_magnitude: dict
    best_lag: int
    fine_candidates: dict
    fine_offset: int
    lag: int
    aligned: list
    first_ipt: tuple
    first_sts: tuple
    amp_ipt: int
    amp_sts: int
    zr: int
    zi: int
    cordic_steps: list
    dphi: int
    edge_mag_ipt: list
    edge_mag_sts: list
    sad: int
    delta: int
    flags: dict
    verdict: int
    metrics: int


def cut_windows(ipt, sts):
    window = [read_tap(ipt, ipt.fp - WINDOW_BEFORE + j) for j in range(WINDOW_TAPS)]
    edge = [read_tap(sts, sts.fp - EDGE_BEFORE + j) for j in range(EDGE_TAPS)]
    return window, edge


def lag_sweep(window, edge, lanes=8):
    correlation = {}
    for lag in LAGS:
        re = 0
        im = 0
        for cycle in range(-(-EDGE_TAPS // lanes)):
            for k in range(cycle * lanes, (cycle + 1) * lanes):
                if k >= EDGE_TAPS:
                    continue
                wi, wq = window[FIRST_PATH + lag + k]
                ei, eq = edge[k]
                re += require_signed(wi * ei + wq * eq, 17, "product re")
                im += require_signed(wq * ei - wi * eq, 17, "product im")
        correlation[lag] = (require_signed(re, 22, f"C[{lag}] re"), require_signed(im, 22, f"C[{lag}] im"))
    return correlation


def lane_trace(window, edge, lanes):
    for lag in LAGS:
        re = 0
        im = 0
        for cycle in range(-(-EDGE_TAPS // lanes)):
            partial_re = 0
            partial_im = 0
            for k in range(cycle * lanes, min((cycle + 1) * lanes, EDGE_TAPS)):
                wi, wq = window[FIRST_PATH + lag + k]
                ei, eq = edge[k]
                partial_re += wi * ei + wq * eq
                partial_im += wq * ei - wi * eq
            re += partial_re
            im += partial_im
            yield lag, cycle, partial_re, partial_im, re, im


def select_best_lag(lag_magnitude):
    best = LAG_MIN
    for lag in LAGS:
        if lag_magnitude[lag] > lag_magnitude[best]:
            best = lag
    return best


def select_fine_offset(lag_magnitude, best, kernel=KERNEL):
    if abs(best) >= 7:
        return {}, 0

    candidates = {}
    for d in FINE_RANGE:
        n0, p = kernel_point(d)
        candidates[d] = interpolate(lambda lag: lag_magnitude[lag], best + n0, p, kernel)

    fine = FINE_RANGE[0]
    for d in FINE_RANGE:
        if candidates[d] > candidates[fine]:
            fine = d
    return candidates, fine


def align_edge(window, best, fine, kernel=KERNEL):
    n0, p = kernel_point(fine)

    def component(index, part):
        return window[index][part] if 0 <= index < WINDOW_TAPS else 0

    aligned = []
    for k in range(EDGE_TAPS):
        n = FIRST_PATH + best + k + n0
        sample = []
        for part in (0, 1):
            value = (interpolate(lambda j: component(j, part), n, p, kernel) + 128) >> 8
            sample.append(require_signed(value, 9, f"a[{k}]"))
        aligned.append(tuple(sample))
    return aligned


def check_pair(ipt, sts, config=Config(), sequence=0, tables=DEFAULT_TABLES, mem_fault=False):
    flags = dict.fromkeys(VERDICT_FLAGS, False)

    # windows and exponent
    window_raw, edge_raw = cut_windows(ipt, sts)
    block_max = max(abs(x) for tap in window_raw + edge_raw for x in tap)
    exponent = block_exponent(block_max)
    flags["zero_max"] = block_max == 0
    window = [tuple(normalize(x, exponent) for x in tap) for tap in window_raw]
    edge = [tuple(normalize(x, exponent) for x in tap) for tap in edge_raw]

    # lag sweep and fine lag
    correlation = lag_sweep(window, edge)
    lag_magnitude = {lag: require_unsigned(magnitude(*c, tables.magnitude), 24, f"m[{lag}]")
                     for lag, c in correlation.items()}
    best = select_best_lag(lag_magnitude)
    candidates, fine = select_fine_offset(lag_magnitude, best, tables.kernel)
    flags["lag_range"] = abs(best) >= 7
    lag = 8 * best + fine
    aligned = align_edge(window, best, fine, tables.kernel)

    # first-path compare
    first_ipt = aligned[FIRST_PATH]
    first_sts = edge[FIRST_PATH]
    amp_ipt = magnitude(*first_ipt, tables.magnitude)
    amp_sts = magnitude(*first_sts, tables.magnitude)
    flags["zero_fp"] = amp_ipt == 0 or amp_sts == 0

    pi, pq = first_ipt
    si, sq = first_sts
    zr = require_signed(pi * si + pq * sq, 18, "zr")
    zi = require_signed(pq * si - pi * sq, 18, "zi")
    dphi, cordic_steps = cordic_vector(zr, zi, tables.cordic)
    flags["phase_fail"] = abs(dphi) > config.phase_max

    flags["ratio_fail"] = not (config.ratio_lo * amp_sts <= 256 * amp_ipt <= config.ratio_hi * amp_sts)

    edge_mag_ipt = [magnitude(*tap, tables.magnitude) for tap in aligned]
    edge_mag_sts = [magnitude(*tap, tables.magnitude) for tap in edge]
    sad = sum(abs(mi * amp_sts - ms * amp_ipt) for mi, ms in zip(edge_mag_ipt, edge_mag_sts))
    flags["sad_fail"] = 256 * sad > config.sad_limit * amp_ipt * amp_sts

    # position checks
    delta = require_signed(sts.fp + config.origin - ipt.fp, 12, "delta")
    flags["delta_fail"] = abs(delta) > config.fp_delta_max
    flags["lag_fail"] = abs(lag) > config.lag_max

    # input errors and verdict
    flags["ipt_len"] = ipt.beats != TAPS
    flags["sts_len"] = sts.beats != TAPS
    flags["ipt_index"] = ipt.fp > 255
    flags["sts_index"] = sts.fp > 255
    flags["mem_fault"] = mem_fault
    flags["error"] = any(flags[name] for name in INPUT_ERRORS) or mem_fault
    flags["attack"] = any(flags[name] for name in CONSISTENCY_FAILURES)
    flags["pass"] = not (flags["error"] or flags["attack"])

    verdict = sum(1 << bit for bit, name in enumerate(VERDICT_FLAGS) if flags[name])
    verdict |= (lag & 0xFF) << 16
    verdict |= (sequence & 0xFF) << 24
    verdict |= (dphi & 0xFFFF) << 32
    verdict |= exponent << 48
    verdict |= (delta & 0xFFF) << 52

    metrics = (sad & 0xFFFFFFFF) | (amp_ipt << 32) | (amp_sts << 48) | (lag_magnitude[best] << 64)

    return Result(
        config=config, sequence=sequence,
        window_raw=window_raw, edge_raw=edge_raw,
        block_max=block_max, exponent=exponent, window=window, edge=edge,
        correlation=correlation, lag_magnitude=lag_magnitude, best_lag=best,
        fine_candidates=candidates, fine_offset=fine, lag=lag, aligned=aligned,
        first_ipt=first_ipt, first_sts=first_sts, amp_ipt=amp_ipt, amp_sts=amp_sts,
        zr=zr, zi=zi, cordic_steps=cordic_steps, dphi=dphi,
        edge_mag_ipt=edge_mag_ipt, edge_mag_sts=edge_mag_sts, sad=sad,
        delta=delta, flags=flags, verdict=verdict, metrics=metrics,
    )


def trace_pair(ipt, sts, config=Config(), sequence=0, lanes=None):
    result = check_pair(ipt, sts, config, sequence)

    yield "ipt_fp", ipt.fp
    yield "ipt_beats", ipt.beats
    yield "sts_fp", sts.fp
    yield "sts_beats", sts.beats
    yield "config", dataclasses.asdict(config)
    for j, tap in enumerate(result.window_raw):
        yield f"W[{j}]", tap
    for j, tap in enumerate(result.edge_raw):
        yield f"S[{j}]", tap
    yield "block_max", result.block_max
    yield "exponent", result.exponent
    for j, tap in enumerate(result.window):
        yield f"w[{j}]", tap
    for j, tap in enumerate(result.edge):
        yield f"e[{j}]", tap
    if lanes:
        for lag, cycle, partial_re, partial_im, re, im in lane_trace(result.window, result.edge, lanes):
            yield f"lanes[{lag}][{cycle}]", (partial_re, partial_im, re, im)
    for lag in LAGS:
        yield f"C[{lag}]", result.correlation[lag]
    for lag in LAGS:
        yield f"m[{lag}]", result.lag_magnitude[lag]
    yield "best_lag", result.best_lag
    for d, value in result.fine_candidates.items():
        yield f"v[{d}]", value
    yield "fine_offset", result.fine_offset
    yield "L", result.lag
    for k, tap in enumerate(result.aligned):
        yield f"a[{k}]", tap
    yield "P", result.first_ipt
    yield "E", result.first_sts
    yield "amp_ipt", result.amp_ipt
    yield "amp_sts", result.amp_sts
    yield "zr", result.zr
    yield "zi", result.zi
    for i, step in enumerate(result.cordic_steps):
        yield f"cordic[{i}]", step
    yield "dphi", result.dphi
    for k in range(EDGE_TAPS):
        yield f"edge_mag[{k}]", (result.edge_mag_ipt[k], result.edge_mag_sts[k])
    yield "sad", result.sad
    yield "delta", result.delta
    for name in VERDICT_FLAGS:
        yield name, int(result.flags[name])
    yield "verdict", f"{result.verdict:016x}"
    yield "metrics", f"{result.metrics:032x}"


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

META_FIELDS = (
    ("ipt_fp",       0,   10),
    ("sts_fp",       10,  10),
    ("ipt_beats",    20,  9),
    ("sts_beats",    29,  9),
    ("fp_delta_max", 38,  10),
    ("phase_max",    48,  16),
    ("ratio_lo",     64,  16),
    ("ratio_hi",     80,  16),
    ("sad_limit",    96,  16),
    ("lag_max",      112, 8),
    ("origin",       120, 11),
)


def encode_meta(ipt, sts, config):
    values = dataclasses.asdict(config)
    values.update(ipt_fp=ipt.fp, sts_fp=sts.fp, ipt_beats=ipt.beats, sts_beats=sts.beats)
    word = 0
    for name, low, width in META_FIELDS:
        value = values[name]
        if name == "origin":
            require_signed(value, width, name)
        else:
            require_unsigned(value, width, name)
        word |= (value & ((1 << width) - 1)) << low
    return word


def decode_meta(word):
    values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in META_FIELDS}
    values["origin"] = to_signed(values["origin"], 11)
    return values


def read_hex(path):
    lines = pathlib.Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def read_suite(directory):
    directory = pathlib.Path(directory)
    count = read_hex(directory / "count.hex")[0]
    ipt_taps = read_hex(directory / "ipt_taps.hex")
    sts_taps = read_hex(directory / "sts_taps.hex")
    meta = read_hex(directory / "meta.hex")
    verdicts = read_hex(directory / "verdict.hex")
    metrics = read_hex(directory / "metrics.hex")
    for name, rows, expected in (("ipt_taps", ipt_taps, count * TAPS), ("sts_taps", sts_taps, count * TAPS),
                                 ("meta", meta, count), ("verdict", verdicts, count), ("metrics", metrics, count)):
        if len(rows) != expected:
            raise ValueError(f"{directory}/{name}.hex has {len(rows)} lines, expected {expected}")

    pairs = []
    for index in range(count):
        fields = decode_meta(meta[index])
        ipt = Frame(ipt_taps[index * TAPS:(index + 1) * TAPS], fields["ipt_fp"], fields["ipt_beats"])
        sts = Frame(sts_taps[index * TAPS:(index + 1) * TAPS], fields["sts_fp"], fields["sts_beats"])
        config = Config(**{field.name: fields[field.name] for field in dataclasses.fields(Config)})
        pairs.append((ipt, sts, config, verdicts[index], metrics[index]))
    return pairs


def with_mem_fault(verdict):
    """Verdict of the same pair computed while MEM_FAULT is set."""
    return (verdict | 1 << 15 | 1 << 2) & ~1


def describe_flags(verdict):
    return " ".join(name for bit, name in enumerate(VERDICT_FLAGS) if verdict >> bit & 1)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the check model on a case suite.")
    parser.add_argument("--suite", required=True, help="case directory, for example tests/cases/edge")
    parser.add_argument("--pair", type=int, help="print every intermediate value of this pair")
    parser.add_argument("--lanes", type=int, help="also print the lane partial sums for this lane count")
    args = parser.parse_args()

    pairs = read_suite(args.suite)

    if args.pair is not None:
        ipt, sts, config, verdict, metrics = pairs[args.pair]
        for name, value in trace_pair(ipt, sts, config, args.pair % 256, args.lanes):
            print(f"{name:16} {value}")
        print(f"{'expected':16} {verdict:016x} {metrics:032x}")
        return 0 if check_pair(ipt, sts, config, args.pair % 256).verdict == verdict else 1

    mismatches = 0
    for index, (ipt, sts, config, verdict, metrics) in enumerate(pairs):
        result = check_pair(ipt, sts, config, index % 256)
        status = "ok" if (result.verdict, result.metrics) == (verdict, metrics) else "MISMATCH"
        mismatches += status != "ok"
        print(f"{index:3} {result.verdict:016x} {status:8} L={result.lag:4} dphi={result.dphi:6} "
              f"s={result.exponent} {describe_flags(result.verdict)}")
    print(f"{len(pairs)} pairs, {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
