#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py  Lane products from the reference model
# ----------------------------------------------------------------------------
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fpc_model  # noqa: E402


def sample(rng):
    if rng.random() < 0.2:
        return rng.choice((-128, -127, -1, 0, 1, 126, 127))
    return rng.randint(-128, 127)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = []
    for _ in range(args.pairs):
        window = [(sample(rng), sample(rng)) for _ in range(fpc_model.WINDOW_TAPS)]
        edge = [(sample(rng), sample(rng)) for _ in range(fpc_model.EDGE_TAPS)]

        # One lane gives one product per cycle, so the partial sums are the
        # lane outputs of slot k at each lag.
        for lag, k, partial_re, partial_im, _, _ in fpc_model.lane_trace(window, edge, 1):
            wi, wq = window[fpc_model.FIRST_PATH + lag + k]
            ei, eq = edge[k]
            rows.append((wi, wq, ei, eq, partial_re, partial_im))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "lane.hex", "w") as handle:
        for wi, wq, ei, eq, re, im in rows:
            word = (wi & 0xFF) | (wq & 0xFF) << 8 | (ei & 0xFF) << 16 | (eq & 0xFF) << 24
            word |= (re & 0x1FFFF) << 32 | (im & 0x1FFFF) << 49
            handle.write(f"{word:017x}\n")
    (out / "lane_count.hex").write_text(f"{len(rows):08x}\n")


if __name__ == "__main__":
    main()
