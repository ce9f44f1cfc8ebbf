#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_excerpts.py  Worst sign-off timing paths for the release record
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
STAGE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v])\s+(\S+)\s+\(([^()]+)\)$")
LABEL = re.compile(rf"^\s*(?:{NUMBER}\s+){{1,3}}(?:[\^v]\s+)?[A-Za-z_][\w ]*(?:\([\w ]+\))?$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(rf"^\s*{NUMBER}\s+data arrival time$")
NOTE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")
BORROWING = re.compile(rf"^[A-Za-z][\w ]*\s+{NUMBER}$|^-+$")
PORT_DIRECTIONS = {"in": "input port", "out": "output port", "inout": "bidirectional port"}
STAGES_SHOWN = 3
ROUNDING_NS = 0.00006


class InputError(Exception):
    pass


def snippet(text):
    return " ".join(text.split())[:80]


# ============================================================================
# Report reading
# ============================================================================
def is_stage(match):
    return bool(match) and ("/" in match.group(3) or match.group(4) in PORT_DIRECTIONS)


class TimingPath:
    def __init__(self, line):
        self.line = line
        self.startpoint = None
        self.endpoint = None
        self.group = None
        self.kind = None
        self.slack = None
        self.unconstrained = False
        self.stages = []


# Stages from the startpoint on, without the launching clock tree
def data_stages(path, where):
    ports = [i for i, (pin, _, _, cell) in enumerate(path.stages)
             if pin == path.startpoint and cell in PORT_DIRECTIONS]
    if ports:
        start = ports[0]
    else:
        own = [i for i, (pin, _, _, _) in enumerate(path.stages) if pin.startswith(path.startpoint + "/")]
        if not own:
            raise InputError(f"{where}: path at line {path.line} has no stage on its startpoint {path.startpoint}")
        start = own[0]
        # The first pin of a register is its clock pin, reached through the clock tree.
        if not path.stages[start][1]:
            start += 1
    stages = [(pin, cell, delay) for pin, _, delay, cell in path.stages[start:]]
    if not stages:
        raise InputError(f"{where}: path at line {path.line} has no data stage")
    return stages


def read_paths(file, kind):
    if not file.is_file():
        raise InputError(f"no file {file}")
    name = "/".join(file.parts[-2:])
    paths = []
    path = None
    section = None
    borrowing = False
    previous = ""
    for number, raw in enumerate(file.read_text().split("\n"), start=1):
        line = raw.rstrip()
        where = f"{name} line {number}"
        if line.startswith("Startpoint: "):
            if path is not None:
                raise InputError(f"{where}: path at line {path.line} ends before its slack line")
            path = TimingPath(number)
            path.startpoint = line.split()[1]
            section = "header"
            borrowing = False
        elif path is None:
            # A path to a latch is followed by its time borrowing figures.
            if line == "Time Borrowing Information" and paths and previous == "":
                borrowing = True
            elif not (line == "" or NOTE.match(line) or borrowing and BORROWING.match(line)):
                raise InputError(f"{where}: unparsed: {snippet(line)}")
        elif section == "header":
            if line.startswith("Endpoint: "):
                path.endpoint = line.split()[1]
            elif line.startswith("Path Group: "):
                path.group = line[len("Path Group: "):].strip()
            elif line.startswith("Path Type: "):
                path.kind = line[len("Path Type: "):].strip()
            elif re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line):
                section = "rule"
            elif re.fullmatch(r"[\w ]*Delay\s+Time\s+Description", line.strip()):
                raise InputError(f"{where}: the columns are not those of -fields {{slew cap fanout}}")
            elif not (line == "" or re.fullmatch(r"\s+\(.*\)", line) and previous.split(":")[0] in
                      ("Startpoint", "Endpoint")):
                raise InputError(f"{where}: unparsed: {snippet(line)}")
        elif section == "rule":
            if not re.fullmatch(r"-+", line):
                raise InputError(f"{where}: unparsed: {snippet(line)}")
            section = "arrival"
        elif section == "arrival":
            stage = STAGE.match(line)
            if is_stage(stage):
                numbers = stage.group(1).split()
                if len(numbers) < 2:
                    raise InputError(f"{where}: stage without a delay: {snippet(line)}")
                driver = len(numbers) > 3
                path.stages.append((stage.group(3), driver, float(numbers[-2]), stage.group(4)))
            elif ARRIVAL.match(line):
                section = "required"
            elif not LABEL.match(line):
                raise InputError(f"{where}: unparsed: {snippet(line)}")
        elif section == "required":
            slack = SLACK.match(line)
            if slack or line == "(Path is unconstrained)":
                if slack:
                    path.slack = float(slack.group(1))
                else:
                    path.unconstrained = True
                for field in ("endpoint", "group", "kind"):
                    if getattr(path, field) is None:
                        raise InputError(f"{where}: path at line {path.line} has no {field}")
                if path.kind != kind:
                    raise InputError(f"{where}: path at line {path.line} is of type {path.kind}, not {kind}")
                if not path.unconstrained:
                    path.stages = data_stages(path, name)
                paths.append(path)
                path = None
            elif not (line == "" or re.fullmatch(r"-+", line) or LABEL.match(line) or is_stage(STAGE.match(line))):
                raise InputError(f"{where}: unparsed: {snippet(line)}")
        previous = line
    if path is not None:
        raise InputError(f"{name}: path at line {path.line} ends before its slack line")
    if not paths:
        raise InputError(f"{name} holds no path")
    return [p for p in paths if not p.unconstrained]


def worst_slack(file, kind):
    if not file.is_file():
        raise InputError(f"no file {file}")
    found = [line.split("\t") for line in file.read_text().splitlines() if line.startswith("worst\t")]
    values = [fields[2] for fields in found if len(fields) == 3 and fields[1] == kind]
    if len(values) != 1 or not re.fullmatch(NUMBER, values[0]):
        raise InputError(f"{file.name} has no single worst {kind} slack")
    return float(values[0])


def worst_paths(folder, mode, corner, check, count):
    kind = {"setup": "max", "hold": "min"}[check]
    directory = folder / "timing" / mode / corner
    paths = read_paths(directory / f"{check}.rpt", kind)

    # Each group lists its own worst paths, so the worst of the run are
    # among them. A report cut between two paths still parses, so its worst
    # slack is held to the one in sta.tsv, within the report's fourth digit.
    chosen = sorted(paths, key=lambda p: p.slack)[:count]
    if len(chosen) < count:
        raise InputError(f"{check}.rpt at {corner} holds {len(chosen)} constrained paths, {count} wanted")
    expected = worst_slack(directory / "sta.tsv", kind)
    if abs(chosen[0].slack - expected) > ROUNDING_NS:
        raise InputError(f"worst {check} path of {check}.rpt at {corner} has slack {chosen[0].slack:.4f} ns, "
                         f"sta.tsv gives {expected:.6f} ns")
    return chosen


# ============================================================================
# Tables
# ============================================================================
def literal(text):
    return f"``{text}``"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst sign-off timing paths for the release record")
    parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/fpc")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--setup-count", type=int, default=3)
    arguments = parser.parse_args()
    folder = Path(arguments.run)

    try:
        if not folder.is_dir():
            raise InputError(f"no folder {folder}")
        selections = []
        for check, corner, count in (("setup", arguments.setup_corner, arguments.setup_count),
                                     ("hold", arguments.hold_corner, 1)):
            selections.append((check, corner, worst_paths(folder, arguments.mode, corner, check, count)))
    except InputError as error:
        print(f"PATHS FAIL {error}")
        return 1

    path_rows = []
    stage_rows = []
    for check, corner, paths in selections:
        for index, path in enumerate(paths, start=1):
            label = f"{check.capitalize()} {index}"
            path_rows.append([label, corner, literal(path.group), f"{path.slack:+.4f}",
                              literal(path.startpoint), literal(path.endpoint)])
            largest = sorted(path.stages, key=lambda stage: -stage[2])[:STAGES_SHOWN]
            for pin, cell, delay in largest:
                shown = PORT_DIRECTIONS.get(cell, literal(cell))
                stage_rows.append([label, literal(pin), shown, f"{delay:.4f}"])

    print(f"Worst paths of {folder}, mode {arguments.mode}")
    print()
    print(simple_table(["Path", "Corner", "Group", "Slack (ns)", "Startpoint", "Endpoint"], path_rows))
    print()
    print(simple_table(["Path", "Stage", "Cell", "Delay (ns)"], stage_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
