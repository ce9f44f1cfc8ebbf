# ----------------------------------------------------------------------------
# mutate.py  Faulty scan netlists from a good one
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scan"))

from trace_chains import Netlist, read_models, trace  # noqa: E402


def connection(netlist, inst, pin):
    start, end = netlist.spans[inst]
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^(){{}},\s]*)\s*\)", netlist.text[start:end])
    return match.group(1)


def rewire(netlist, edits, inst, pin, net):
    start, end = netlist.spans[inst]
    statement  = edits.get(inst, netlist.text[start:end])
    pattern    = rf"\.{pin}\s*\(\s*(\\\S+\s|[^(){{}},\s]*)\s*\)"
    edits[inst] = re.sub(pattern, lambda _: f".{pin}({net})", statement, count=1)


def write(netlist, edits, path):
    text = netlist.text
    for inst in sorted(edits, key=lambda name: netlist.spans[name][0], reverse=True):
        start, end = netlist.spans[inst]
        text = text[:start] + edits[inst] + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_models(args.models))
    chains  = {k: trace(netlist, k)[0] for k in (2, 3, 5, 6)}

    # Chain 3 cut: one stage takes its scan data from a constant
    edits = {}
    rewire(netlist, edits, chains[3][410], "SCD", "1'b0")
    write(netlist, edits, os.path.join(args.out, "cut.v"))

    # Chains 2 and 5 crossed: two stages swap their scan data
    edits  = {}
    first  = chains[2][100]
    second = chains[5][300]
    rewire(netlist, edits, first, "SCD", connection(netlist, second, "SCD"))
    rewire(netlist, edits, second, "SCD", connection(netlist, first, "SCD"))
    write(netlist, edits, os.path.join(args.out, "swap.v"))

    # Chain 6 cut in function only: one stage's scan enable held low, so
    # the trace passes and only the simulation can see it
    edits = {}
    rewire(netlist, edits, chains[6][500], "SCE", "1'b0")
    write(netlist, edits, os.path.join(args.out, "enable.v"))

    for name, stage in (("cut", chains[3][410]), ("swap", f"{first} {second}"), ("enable", chains[6][500])):
        print(f"{name}: {stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
