#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vectors.py  Lane slots and lag sums from the reference model
# ----------------------------------------------------------------------------
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fpc_model  # noqa: E402


def sweep_arrays(rng, kind):
    if kind == "negative":
        return [(-128, -128)] * fpc_model.WINDOW_TAPS, [(-128, -128)] * fpc_model.EDGE_TAPS
    if kind == "mixed":
        return [(-128, 127)] * fpc_model.WINDOW_TAPS, [(127, -128)] * fpc_model.EDGE_TAPS
    if kind == "zero":
        return [(0, 0)] * fpc_model.WINDOW_TAPS, [(0, 0)] * fpc_model.EDGE_TAPS
    window = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(fpc_model.WINDOW_TAPS)]
    edge = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(fpc_model.EDGE_TAPS)]
    return window, edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--sweeps", type=int, default=12)
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lanes = args.lanes
    cycles = -(-fpc_model.EDGE_TAPS // lanes)
    slot_rows = []
    lag_rows = []
    kinds = ["negative", "mixed", "zero"] + ["random"] * (args.sweeps - 3)
    for kind in kinds:
        window, edge = sweep_arrays(rng, kind)
        products = {(lag, k): (re, im) for lag, k, re, im, _, _ in fpc_model.lane_trace(window, edge, 1)}
        sums = {}
        for lag, cycle, _, _, re, im in fpc_model.lane_trace(window, edge, lanes):
            sums[lag] = (re, im)
        correlation = fpc_model.lag_sweep(window, edge, lanes)
        for lag in fpc_model.LAGS:
            assert sums[lag] == correlation[lag]
            for cycle in range(cycles):
                for j in range(lanes):
                    k = cycle * lanes + j
                    slot_rows.append(products.get((lag, k), (0, 0)))
            lag_rows.append(correlation[lag])

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "slots.hex", "w") as handle:
        for re, im in slot_rows:
            handle.write(f"{(re & 0x1FFFF) | (im & 0x1FFFF) << 17:09x}\n")
    with open(out / "lags.hex", "w") as handle:
        for re, im in lag_rows:
            handle.write(f"{(re & 0xFFFFFF) | (im & 0xFFFFFF) << 24:012x}\n")
    (out / "count.hex").write_text(f"{len(kinds):08x}\n")


if __name__ == "__main__":
    main()
