#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py  Compare inputs and verdicts from the reference model
# ----------------------------------------------------------------------------
import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fpc_model  # noqa: E402


def channel(rng, fp, scale):
    # First path, a few later paths and noise, as complex taps
    taps = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * scale * 0.02 for _ in range(fpc_model.TAPS)]
    first = scale * rng.uniform(0.3, 1.0) * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
    if 0 <= fp < fpc_model.TAPS:
        taps[fp] += first
    for _ in range(rng.randint(0, 6)):
        n = fp + rng.randint(1, 25)
        if 0 <= n < fpc_model.TAPS:
            taps[n] += scale * rng.uniform(0.05, 0.6) * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
    return taps


def quantize(taps):
    words = []
    for tap in taps:
        i = max(-32768, min(32767, int(round(tap.real))))
        q = max(-32768, min(32767, int(round(tap.imag))))
        words.append(fpc_model.pack_tap(i, q))
    return words


def random_config(rng):
    if rng.random() < 0.7:
        return fpc_model.Config()
    return fpc_model.Config(
        phase_max=rng.choice((0, 1, 256, 2048, 16384, 32767, 65535, rng.randrange(65536))),
        ratio_lo=rng.choice((0, 0x40, 0xC0, 0x100, rng.randrange(65536))),
        ratio_hi=rng.choice((0x100, 0x155, 0x400, 0xFFFF, rng.randrange(65536))),
        sad_limit=rng.choice((0, 0x100, 0x800, 0x2000, 0xFFFF, rng.randrange(65536))),
        fp_delta_max=rng.choice((0, 1, 2, 1023, rng.randrange(1024))),
        lag_max=rng.choice((0, 4, 12, 64, 255, rng.randrange(256))),
        origin=rng.choice((0, -1024, 1023, rng.randint(-1024, 1023))),
    )


def random_pair(rng, index):
    kind = rng.choice(("consistent", "consistent", "consistent", "consistent", "phase", "amplitude", "early", "shift", "noise",
                       "saturate", "zero", "short", "index", "edge"))
    scale = 2 ** rng.uniform(4, 15.5)
    fp = rng.randint(20, 230)
    shift = rng.choice((0, 0, 0, 0, -1, 1, rng.randint(-3, 3)))
    ipt_taps = channel(rng, fp, scale)
    sts_taps = [tap * cmath.exp(1j * rng.uniform(-0.05, 0.05)) for tap in ipt_taps]
    ipt_fp = fp
    sts_fp = fp + shift
    ipt_beats = fpc_model.TAPS
    sts_beats = fpc_model.TAPS

    if kind == "phase":
        sts_taps = [tap * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for tap in sts_taps]
    elif kind == "amplitude":
        factor = rng.choice((0.2, 0.5, 2.0, 4.0))
        sts_taps = [tap * factor for tap in sts_taps]
    elif kind == "early":
        sts_taps[fp] *= 0.05
    elif kind == "shift":
        offset = rng.randint(-10, 10)
        sts_taps = [sts_taps[n - offset] if 0 <= n - offset < fpc_model.TAPS else 0 for n in range(fpc_model.TAPS)]
    elif kind == "noise":
        sts_taps = channel(rng, fp + rng.randint(-8, 8), scale)
    elif kind == "saturate":
        ipt_taps = [tap * 40 for tap in ipt_taps]
        sts_taps = [complex(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in sts_taps]
    elif kind == "zero":
        which = rng.choice(("ipt", "sts", "both", "first"))
        if which in ("ipt", "both"):
            ipt_taps = [0] * fpc_model.TAPS
        if which in ("sts", "both"):
            sts_taps = [0] * fpc_model.TAPS
        if which == "first":
            sts_taps[sts_fp] = 0
    elif kind == "short":
        ipt_beats = rng.choice((fpc_model.TAPS, rng.randint(1, 255)))
        sts_beats = rng.choice((fpc_model.TAPS, rng.randint(1, 300)))
    elif kind == "index":
        ipt_fp = rng.choice((ipt_fp, rng.randint(256, 1023)))
        sts_fp = rng.choice((sts_fp, rng.randint(256, 1023)))
    elif kind == "edge":
        ipt_fp = rng.choice((0, 1, 7, 250, 255))
        sts_fp = max(0, min(255, ipt_fp + rng.randint(-9, 9)))

    ipt = fpc_model.Frame(quantize(ipt_taps), ipt_fp, min(ipt_beats, fpc_model.TAPS))
    sts = fpc_model.Frame(quantize(sts_taps), sts_fp, min(sts_beats, fpc_model.TAPS))
    ipt.beats = ipt_beats
    sts.beats = sts_beats
    return ipt, sts, random_config(rng)


def field(value, width):
    return value & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", type=int, default=300)
    parser.add_argument("--seed", type=int, default=4)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flags_seen = dict.fromkeys(fpc_model.VERDICT_FLAGS, 0)
    with open(out / "taps.hex", "w") as taps, open(out / "inputs.hex", "w") as inputs, \
            open(out / "expected.hex", "w") as expected:
        for index in range(args.pairs):
            ipt, sts, config = random_pair(rng, index)
            sequence = index % 256
            result = fpc_model.check_pair(ipt, sts, config, sequence)
            for name in fpc_model.VERDICT_FLAGS:
                flags_seen[name] += result.flags[name]

            for (ai, aq), (ei, eq) in zip(result.aligned, result.edge):
                taps.write(f"{field(ai, 9) | field(aq, 9) << 9 | field(ei, 8) << 18 | field(eq, 8) << 26:09x}\n")

            word = 0
            position = 0
            for value, width in (
                (ipt.fp, 10), (sts.fp, 10),
                (result.flags["ipt_len"], 1), (result.flags["sts_len"], 1),
                (result.flags["ipt_index"], 1), (result.flags["sts_index"], 1),
                (result.flags["zero_max"], 1), (result.exponent, 4), (result.lag, 8),
                (result.flags["lag_range"], 1), (sequence, 8), (result.lag_magnitude[result.best_lag], 24),
                (config.phase_max, 16), (config.ratio_lo, 16), (config.ratio_hi, 16), (config.sad_limit, 16),
                (config.fp_delta_max, 10), (config.lag_max, 8), (config.origin, 11),
            ):
                word |= field(value, width) << position
                position += width
            inputs.write(f"{word:048x}\n")
            expected.write(f"{result.metrics:024x}{result.verdict:016x}\n")
    (out / "count.hex").write_text(f"{args.pairs:08x}\n")
    print(" ".join(f"{name}={count}" for name, count in flags_seen.items()))


if __name__ == "__main__":
    main()
