#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py  Sign-off power by cell kind and unit
# ----------------------------------------------------------------------------
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["core_clk", "pclk"]
REPORT_TOLERANCE = 0.001
TOP_LEVEL = "top level"
PHYSICAL = "fill and decap"

KINDS = [
    ("scan", "scan flip-flops"),
    ("flop", "other flip-flops"),
    ("latch", "latches"),
    ("clock", "clock buffers and inverters"),
    ("gate", "clock gates"),
    ("sram", "SRAM macros"),
    ("hold", "hold cells"),
    ("data", "data buffers and inverters"),
    ("logic", "logic"),
    ("tie", "ties"),
    ("fill", "fill"),
    ("antenna", "antenna"),
    ("decap", "decap"),
]
REGISTER_KINDS = {"scan", "flop", "latch", "sram"}
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK"}

# Clock pins of pass-through cells
THROUGH_PINS = {"buf": ("A", "X"), "inv": ("A", "Y"), "gate": ("CLK", "GCLK")}


class InputError(Exception):
    pass


def snippet(text):
    return " ".join(text.split())[:80]


def family(cell):
    if re.fullmatch(r"sg13g2_buf_\d+", cell):
        return "buf"
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return "inv"
    if re.fullmatch(r"sg13g2_\w*lgcp\w*", cell):
        return "gate"
    return None


def base_kind(cell):
    patterns = [
        (r"RM_IHPSG13_\w+", "sram"),
        (r"sg13g2_sdf\w*", "scan"),
        (r"sg13g2_df\w*", "flop"),
        (r"sg13g2_dlygate\w*", "hold"),
        (r"sg13g2_dl\w*", "latch"),
        (r"sg13g2_\w*lgcp\w*", "gate"),
        (r"sg13g2_(buf|inv)_\d+", "data"),
        (r"sg13g2_tie\w*", "tie"),
        (r"sg13g2_fill\w*", "fill"),
        (r"sg13g2_antenna\w*", "antenna"),
        (r"sg13g2_decap\w*", "decap"),
    ]
    for pattern, kind in patterns:
        if re.fullmatch(pattern, cell):
            return kind
    return "logic"


# ============================================================================
# Per-instance power
# ============================================================================
def read_instances(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [c for c in COLUMNS if c not in header]
        if missing:
            raise InputError(f"{path.name} has no column {', '.join(missing)}")
        index = [header.index(c) for c in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell = fields[index[0]], fields[index[1]]
                values = [float(fields[i]) for i in index[2:]]
                if not name or not cell or not all(math.isfinite(v) for v in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path.name} line {number}: unparsed: {snippet(line)}")
            internal, switching, leakage, total = values
            # The power engine works in single precision.
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-18:
                raise InputError(f"{path.name} line {number}: total_w is not the sum of its parts")
            if name in rows:
                raise InputError(f"{path.name} line {number}: instance {name} listed twice")
            rows[name] = (cell, values)
    if not rows:
        raise InputError(f"{path.name} lists no instance")
    return rows


def read_report(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    try:
        figure = json.loads(path.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path.name} has no figure power_mw")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise InputError(f"{path.name}: power_mw is {figure!r}")
    return figure


# ============================================================================
# Flat Verilog netlist
# ============================================================================
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?"
CONSTANT = r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
NAMES = rf"(?:{NAME})(?:\s*,\s*(?:{NAME}))*"
DECLARATION = re.compile(rf"(input|output|inout|wire)\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?({NAMES})\s*", re.S)
MODULE = re.compile(rf"module\s+(?:{NAME})\s*(?:\(\s*{NAMES}\s*\))?\s*", re.S)
ASSIGN = re.compile(rf"assign\s+({NAME})\s*=\s*({NAME}|{CONSTANT})\s*", re.S)
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(rf"\s*\.(\w+)\s*\(\s*(\{{[^{{}}]*\}}|{NAME}|{CONSTANT})?\s*\)\s*(?:,|$)", re.S)
ELEMENT = re.compile(rf"\s*(?:({NAME})|{CONSTANT})\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else re.sub(r"\s+", "", text)


def expression_nets(text, where):
    if text is None:
        return []
    if not text.startswith("{"):
        return [] if re.fullmatch(CONSTANT, text) else [net_name(text)]
    body = text[1:-1]
    nets = []
    position = 0
    while position < len(body):
        match = ELEMENT.match(body, position)
        if not match or match.end() == position:
            raise InputError(f"{where}: unparsed concatenation {snippet(text)}")
        if match.group(1):
            nets.append(net_name(match.group(1)))
        position = match.end()
    return nets


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    text = path.read_text()
    instances = {}
    ports = {}
    aliases = defaultdict(list)
    modules = 0
    position = 0

    def line_of(offset):
        return f"{path.name} line {text.count(chr(10), 0, offset) + 1}"

    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            raise InputError(f"{line_of(position)}: unparsed: {snippet(text[position:match.start()])}")
        position = match.end()
        statement = match.group(0)[:-1].strip()
        start = match.end() - len(match.group(0).lstrip())

        if re.match(r"module\b", statement):
            if not MODULE.fullmatch(statement):
                raise InputError(f"{line_of(start)}: unparsed module header: {snippet(statement)}")
            modules += 1
            if modules > 1:
                raise InputError(f"{line_of(start)}: more than one module, the netlist is not flat")
            continue
        if re.match(r"endmodule\b", statement):
            raise InputError(f"{line_of(start)}: more than one module, the netlist is not flat")

        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            for name in re.findall(NAME, declaration.group(2)):
                if declaration.group(1) != "wire":
                    ports[net_name(name)] = declaration.group(1)
            continue

        assign = ASSIGN.fullmatch(statement)
        if assign:
            for source in expression_nets(assign.group(2), line_of(start)):
                aliases[source].append(net_name(assign.group(1)))
            continue

        instance = INSTANCE.fullmatch(statement)
        if not instance:
            raise InputError(f"{line_of(start)}: unparsed: {snippet(statement)}")
        name = net_name(instance.group(2))
        body = instance.group(3)
        pins = {}
        offset = 0
        while offset < len(body):
            connection = CONNECTION.match(body, offset)
            if not connection or connection.end() == offset:
                raise InputError(f"{line_of(start)}: unparsed connection of {name}: "
                                 f"{snippet(body[offset:offset + 60])}")
            pins[connection.group(1)] = expression_nets(connection.group(2), name)
            offset = connection.end()
        if name in instances:
            raise InputError(f"{line_of(start)}: instance {name} declared twice")
        instances[name] = (instance.group(1), pins)

    if text[position:].strip() != "endmodule" or modules != 1:
        raise InputError(f"{line_of(position)}: unparsed end of netlist: {snippet(text[position:])}")
    return instances, ports, aliases


# ============================================================================
# Clock network
# ============================================================================
def clock_network(instances, ports, aliases):
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                sinks[net].append((name, pin))

    clock_nets = set()
    for port in CLOCK_PORTS:
        if ports.get(port) != "input":
            raise InputError(f"clock port {port} is not an input of the netlist")
    stack = list(CLOCK_PORTS)
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        stack.extend(aliases.get(net, []))
        for name, pin in sinks[net]:
            cell, pins = instances[name]
            through = THROUGH_PINS.get(family(cell))
            if through and pin == through[0]:
                stack.extend(pins.get(through[1], []))
    return clock_nets, sinks


def classify(instances, clock_nets):
    kinds = {}
    for name, (cell, pins) in instances.items():
        kind = base_kind(cell)
        if kind == "data" and any(net in clock_nets for net in pins.get("A", [])):
            kind = "clock"
        kinds[name] = kind
    return kinds


def named_unit(name):
    head, separator, _ = name.partition("/")
    if separator and head.startswith(("u_", "gen_")):
        return re.sub(r"\[\d+\]", "", head)
    return None


def assign_units(instances, kinds, sinks, aliases):
    memo = {}

    # Register units below a clock net
    def register_units(net):
        if net in memo:
            return memo[net]

        # A loop in the clock network counts nothing on the second pass.
        memo[net] = Counter()
        found = Counter()
        for alias in aliases.get(net, []):
            found += register_units(alias)
        for name, pin in sinks[net]:
            cell, pins = instances[name]
            through = THROUGH_PINS.get(family(cell))
            if through and pin == through[0]:
                for following in pins.get(through[1], []):
                    found += register_units(following)
            elif kinds[name] in REGISTER_KINDS:
                found[named_unit(name) or TOP_LEVEL] += 1
        memo[net] = found
        return found

    # Top-level clock cells go with the unit that holds most of the registers below them.
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    units = {}
    for name, (cell, pins) in instances.items():
        unit = named_unit(name)
        if unit is None and kinds[name] == "clock":
            counts = Counter()
            for net in pins.get(THROUGH_PINS[family(cell)][1], []):
                counts += register_units(net)
            # Dummy loads drive nothing, so they go with the registers of the net they load.
            if not counts:
                for net in pins.get("A", []):
                    counts += register_units(net)
            if counts:
                unit = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        units[name] = unit or TOP_LEVEL
    return units


# ============================================================================
# Tables
# ============================================================================
def summary():
    return {"cells": 0, "power": [[], [], [], []]}


def add(entry, values):
    entry["cells"] += 1
    for column, value in zip(entry["power"], values):
        column.append(value)


def milliwatts(entry):
    return [math.fsum(column) * 1e3 for column in entry["power"]]


# Antenna diodes have slightly negative internal power, shown as zero
def shown(value, digits=3):
    return round(value, digits) + 0.0


def print_table(title, label, rows, total_mw, records):
    print()
    print(title)
    width = max([len(label)] + [len(name) for name, _ in rows])
    print(f"{label:<{width}}  {'cells':>7}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total mW':>9}  "
          f"{'share':>6}")
    print("-" * (width + 63))
    for name, entry in rows:
        values = milliwatts(entry) + [100.0 * milliwatts(entry)[3] / total_mw]
        internal, switching, leakage, total, share = [shown(value) for value in values]
        print(f"{name:<{width}}  {entry['cells']:>7}  {internal:>9.3f}  {switching:>9.3f}  {leakage:>9.3f}  "
              f"{total:>9.3f}  {share:>5.1f}%")
        records.append([title, name, entry["cells"]] + [f"{shown(value, 6):.6f}" for value in values])


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell kind and top-level unit")
    parser.add_argument("run", help="whole sign-off run folder, e.g. build/signoff/fpc")
    parser.add_argument("--csv", help="also write the tables to this CSV file")
    arguments = parser.parse_args()
    folder = Path(arguments.run)

    try:
        if not folder.is_dir():
            raise InputError(f"no folder {folder}")
        rows = read_instances(folder / "power" / "instances.tsv")
        instances, ports, aliases = read_netlist(folder / "layout" / "final.v")
        report_mw = read_report(folder / "report.json")

        for name, (cell, _) in instances.items():
            if name not in rows:
                raise InputError(f"instance {name} ({cell}) of final.v is not in instances.tsv")
            if rows[name][0] != cell:
                raise InputError(f"instance {name} is {cell} in final.v but {rows[name][0]} in instances.tsv")

        # Cells without signal pins are left out of the Verilog netlist by its writer.
        for name, (cell, _) in rows.items():
            if name not in instances and base_kind(cell) not in ("fill", "decap"):
                raise InputError(f"instance {name} ({cell}) of instances.tsv is not in final.v")

        clock_nets, sinks = clock_network(instances, ports, aliases)
        kinds = classify(instances, clock_nets)
        unclocked = []
        for name, (cell, pins) in instances.items():
            if kinds[name] in REGISTER_KINDS:
                clocks = [net for pin in REGISTER_CLOCK_PINS for net in pins.get(pin, [])]
                if not any(net in clock_nets for net in clocks):
                    unclocked.append(name)
        if unclocked:
            raise InputError(f"{len(unclocked)} registers are not reached from {' or '.join(CLOCK_PORTS)} "
                             f"through buffers, inverters and clock gates, e.g. {unclocked[0]}")
        units = assign_units(instances, kinds, sinks, aliases)
    except InputError as error:
        print(f"POWER FAIL {error}")
        return 1

    # Sums by kind, clock cell type and unit
    by_kind = {key: summary() for key, _ in KINDS}
    by_clock_cell = defaultdict(summary)
    by_unit = defaultdict(summary)
    every = summary()
    for name, (cell, values) in rows.items():
        kind = kinds.get(name) or base_kind(cell)
        add(by_kind[kind], values)
        add(every, values)
        if kind == "clock":
            add(by_clock_cell[cell], values)
        add(by_unit[PHYSICAL if kind in ("fill", "decap") else units.get(name, TOP_LEVEL)], values)

    total_mw = milliwatts(every)[3]
    kinds_mw = math.fsum(milliwatts(entry)[3] for entry in by_kind.values())
    units_mw = math.fsum(milliwatts(entry)[3] for entry in by_unit.values())

    print("=" * 78)
    print(f"Power breakdown of {folder}")
    print("=" * 78)
    print(f"instances.tsv {len(rows)} instances, final.v {len(instances)} instances, "
          f"{len(rows) - len(instances)} fill and decap cells only in instances.tsv")
    print(f"clock nets traced from {' and '.join(CLOCK_PORTS)}: {len(clock_nets)}")
    records = []
    order = [(label, by_kind[key]) for key, label in KINDS] + [("total", every)]
    print_table("Power by kind", "kind", order, total_mw, records)

    clock_order = sorted(by_clock_cell.items(), key=lambda item: (family(item[0]), int(item[0].rsplit("_", 1)[1])))
    clock_order.append(("clock buffers and inverters", by_kind["clock"]))
    print_table("Clock buffers and inverters by cell", "cell", clock_order, total_mw, records)

    named = [u for u in by_unit if u not in (TOP_LEVEL, PHYSICAL)]
    unit_order = sorted(named, key=lambda u: -milliwatts(by_unit[u])[3])
    unit_order += [u for u in (TOP_LEVEL, PHYSICAL) if u in by_unit]
    print_table("Power by unit", "unit", [(u, by_unit[u]) for u in unit_order] + [("total", every)], total_mw, records)

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                             "share_pct"])
            writer.writerows(records)

    # Totals
    print()
    difference = shown(100.0 * (total_mw - report_mw) / report_mw, 4)
    print(f"instances.tsv total {total_mw:.4f} mW, report.json power_mw {report_mw:.4f} mW, "
          f"difference {difference:+.4f}%")
    for label, value in (("kinds", kinds_mw), ("units", units_mw)):
        if abs(value - total_mw) > 1e-6:
            print(f"POWER FAIL sum of {label} {value:.6f} mW is not the instances.tsv total {total_mw:.6f} mW")
            return 1
    if abs(difference) > 100.0 * REPORT_TOLERANCE:
        print(f"POWER FAIL instances.tsv total differs from report.json power_mw by {difference:+.4f}%, "
              f"more than {100.0 * REPORT_TOLERANCE:.1f}%")
        return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
