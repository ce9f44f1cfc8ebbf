#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py  Lag sums, magnitudes and best lags from the reference model
# ----------------------------------------------------------------------------
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fpc_model  # noqa: E402

LIMIT = 1 << 20


def frame_sweep(rng):
    # Correlation of a random frame pair through the model's own path
    taps = [fpc_model.pack_tap(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(fpc_model.TAPS)]
    fp = rng.randint(20, 200)
    shift = rng.randint(-6, 6)
    ipt = fpc_model.Frame(taps, fp)
    sts = fpc_model.Frame(taps, fp + shift)
    return list(fpc_model.check_pair(ipt, sts).correlation.values())


def synthetic_sweeps(rng, count):
    sweeps = [
        [(0, 0)] * 17,
        [(LIMIT, 0)] * 17,
        [(-LIMIT, -LIMIT)] * 17,
        [(LIMIT, -LIMIT), (-LIMIT, LIMIT)] * 8 + [(0, LIMIT)],
        [(5, 5)] * 8 + [(7, 0)] + [(7, 0)] * 8,
        [(0, -(1 << 21) + 1), ((1 << 21) - 1, 0)] + [(1, 1)] * 15,
    ]
    for _ in range(count):
        scale = rng.choice((1 << 6, 1 << 12, 1 << 18, LIMIT))
        values = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(17)]
        if rng.random() < 0.3:
            # Repeat a value so that two lags tie
            values[rng.randrange(17)] = values[rng.randrange(17)]
        sweeps.append(values)
    for _ in range(count // 4):
        radius = rng.randint(1, LIMIT)
        values = []
        for l in range(17):
            angle = 2 * math.pi * l / 17 + rng.random() * 0.01
            values.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
        sweeps.append(values)
    return sweeps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sweeps", type=int, default=200)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    sweeps = synthetic_sweeps(rng, args.sweeps) + [frame_sweep(rng) for _ in range(20)]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "sums.hex", "w") as sums, open(out / "magnitudes.hex", "w") as magnitudes, \
            open(out / "best.hex", "w") as best:
        for values in sweeps:
            lag_magnitude = {}
            for lag, (re, im) in zip(fpc_model.LAGS, values):
                fpc_model.require_signed(re, 22, "re")
                fpc_model.require_signed(im, 22, "im")
                sums.write(f"{(re & 0xFFFFFF) | (im & 0xFFFFFF) << 24:012x}\n")
                lag_magnitude[lag] = fpc_model.magnitude(re, im)
                magnitudes.write(f"{lag_magnitude[lag]:06x}\n")
            best_lag = fpc_model.select_best_lag(lag_magnitude)
            best.write(f"{(best_lag & 0x1F) | lag_magnitude[best_lag] << 5:08x}\n")
    (out / "count.hex").write_text(f"{len(sweeps):08x}\n")


if __name__ == "__main__":
    main()
