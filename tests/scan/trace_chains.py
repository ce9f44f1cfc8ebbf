# ----------------------------------------------------------------------------
# trace_chains.py  Scan chain tracing on a gate-level netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys

CHAINS = 8

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
ASSIGN    = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]*)\s*\)")
PORT      = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", re.M)
MODULE    = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in MODULE.finditer(text):
            ports = {name: kind for kind, name in PORT.findall(module.group(2))}
            directions[module.group(1)] = ports
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            self.text = handle.read()
        self.cells   = {}
        self.pins    = {}
        self.spans   = {}
        self.drivers = {}
        for match in STATEMENT.finditer(self.text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name]  = pins
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output" and net:
                    self.drivers.setdefault(net, []).append((name, pin))
        for match in ASSIGN.finditer(self.text):
            self.drivers.setdefault(net_name(match.group(1)), []).append((None, net_name(match.group(2))))

    def scan_flops(self):
        return [name for name, pins in self.pins.items() if "SCD" in pins and "SCE" in pins]


def trace(netlist, chain):
    # Walk back from the output port through flops (SCD), lockup latches (D),
    # buffers and inverters until the input port is reached.
    stages   = []
    lockups  = 0
    inverted = False
    net      = f"scan_out[{chain}]"
    seen     = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise ChainError(f"chain {chain} loops at net {net}")
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise ChainError(f"chain {chain} starts at port {net}")
        if len(drivers) != 1:
            where = f"at the scan input of {stages[-1]}" if stages else "at its output port"
            raise ChainError(f"chain {chain} is cut {where}: net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst is None:
            net = pin
            continue
        cell = netlist.cells[inst]
        pins = netlist.pins[inst]
        if "SCD" in pins and pin == "Q":
            stages.append(inst)
            net = pins["SCD"]
        elif "GATE_N" in pins and pin == "Q":
            lockups += 1
            net = pins["D"]
        elif re.fullmatch(r"sg13g2_(buf|dlygate|dlyb)\w*", cell):
            net = pins["A"]
        elif re.fullmatch(r"sg13g2_inv_\d+", cell):
            inverted = not inverted
            net = pins["A"]
        else:
            raise ChainError(f"chain {chain} is cut: net {net} is driven by {cell} {inst}/{pin}")
    stages.reverse()
    return stages, lockups, inverted


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "chain" and fields[2] == "length":
                lengths[int(fields[1])] = int(fields[3])
            elif not (len(fields) == 4 and fields[0] == "chain" and fields[2] == "lockup"):
                raise ChainError(f"unparsed line in {path}: {line.strip()}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_models(args.models))
    errors  = []
    owner   = {}
    lines   = []
    for chain in range(CHAINS):
        try:
            stages, lockups, inverted = trace(netlist, chain)
        except ChainError as error:
            errors.append(str(error))
            continue
        for stage in stages:
            if stage in owner:
                errors.append(f"{stage} is in chains {owner[stage]} and {chain}")
            owner[stage] = chain
        print(f"chain {chain} length {len(stages)} lockups {lockups} inverted {int(inverted)}")
        lines.append(f"+length{chain}={len(stages)} +inverted{chain}={int(inverted)}")

    flops    = netlist.scan_flops()
    orphaned = [flop for flop in flops if flop not in owner]
    if orphaned:
        errors.append(f"{len(orphaned)} scan flops in no chain, first {orphaned[0]}")
    print(f"scan flops {len(flops)}, in chains {len(owner)}")

    if args.report:
        try:
            reported = read_report(args.report)
        except ChainError as error:
            errors.append(str(error))
            reported = {}
        for line in lines:
            chain  = int(re.match(r"\+length(\d+)", line).group(1))
            length = int(re.match(r"\+length\d+=(\d+)", line).group(1))
            if reported.get(chain) != length:
                errors.append(f"chain {chain} traces {length} stages, the chain report gives {reported.get(chain)}")

    for error in errors:
        print(f"SCAN FAIL {error}")
    if errors:
        return 1
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
