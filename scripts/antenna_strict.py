#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py  Stricter antenna deck on the block's GDS
# ----------------------------------------------------------------------------
import argparse
import difflib
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

KIT_DECKS       = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
ALLOWED_LIMIT   = 200.0
ALLOWED_RATIO   = 220.0
TIMEOUT_MINUTES = 90
LISTED_LINES    = 100

# The kit's deck waives every layer of a net once a diode joins it anywhere,
# even through a higher metal. The derived deck treats every net as having no
# diode and counts a layer's ratio only while no diode joins the net at or
# below that layer. Each substitution must change exactly one line.
SUBSTITUTIONS = [
    ("diode flag",         "s/area(d) > 0.16 ? 1 : 0/0/"),
    ("diode by layer",     's/{ var =>/{ "d" => diode, var =>/'),
    ("ratio with diode",   "s/area(#{var})/area(d) > 0.16 ? 0 : &/"),
    ("rule values folder", "s|^ *script_dir = .*|script_dir = '{decks}'|"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that the deck stores on each gate, by layer
RATIO_TAGS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1":      "sum_v1",
    "Via2":      "sum_v1_v2",
    "Via3":      "sum_v1_v3",
    "Via4":      "sum_v1_v4",
    "TopVia1":   "sum_v1_tv1",
    "TopVia2":   "sum_v1_tv2",
}

CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])

TAGGED_VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE_VALUE  = re.compile(r"^(polygon|box|edge|edge-pair|path|text): (.*)$")
POINT        = re.compile(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)")
LIMIT        = re.compile(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$")


class CheckError(Exception):
    pass


# ============================================================================
# Deck
# ============================================================================
def derive_deck(kit_deck, decks, out):
    text = kit_deck.read_text()
    original = text.splitlines(keepends=True)
    for name, expression in SUBSTITUTIONS:
        expression = expression.replace("{decks}", str(decks))
        result = subprocess.run(["sed", "-e", expression], input=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"sed failed on substitution {name}: {result.stderr.strip()}")
        before = text.splitlines()
        after = result.stdout.splitlines()
        if len(before) != len(after):
            raise CheckError(f"substitution {name} changed the line count of the deck")
        changed = sum(1 for old, new in zip(before, after) if old != new)
        if changed != 1:
            raise CheckError(f"substitution {name} ({expression}) changed {changed} lines of "
                             f"{kit_deck}, not one; the kit's deck has changed")
        text = result.stdout

    derived = text.splitlines(keepends=True)
    difference = list(difflib.unified_diff(original, derived, str(kit_deck), "antenna_strict.drc"))
    changed = sum(1 for line in difference if line.startswith("+") and not line.startswith("+++"))
    if changed != len(SUBSTITUTIONS):
        raise CheckError(f"derived deck differs from the kit's in {changed} lines, "
                         f"not {len(SUBSTITUTIONS)}")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    (out / "antenna_strict.diff").write_text("".join(difference))
    return deck


# ============================================================================
# Run
# ============================================================================
def run_klayout(deck, gds, top, report, log, threads, timeout):
    command = ["nice", "-n", "10", "klayout", "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise CheckError(f"klayout ran past the time-out of {timeout} min, see {log}")
    if status != 0:
        raise CheckError(f"klayout exited with status {status}, see {log}")

    # klayout exits 0 when the deck raises while it writes the report.
    errors = [line.strip() for line in open(log, errors="replace") if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"klayout reported {errors[0]}, see {log}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}, see {log}")


# ============================================================================
# Report
# ============================================================================
def location(text):
    points = [(float(x), float(y)) for x, y in POINT.findall(text)]
    if not points:
        raise CheckError(f"unparsed shape: {text[:80]}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {report} does not parse: {error}")
    if root.tag != "report-database":
        raise CheckError(f"report {report} is not a report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        if not name:
            continue
        match = LIMIT.search(category.findtext("description", ""))
        limits[name] = float(match.group(1)) if match else None
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        raise CheckError(f"report lacks categories {', '.join(missing)}")

    section = root.find("items")
    if section is None:
        raise CheckError(f"report {report} has no items section")
    items = []
    for item in section:
        category = item.findtext("category", "").strip("'")
        if category not in limits:
            raise CheckError(f"item of unknown category {category!r}")
        values = {}
        place = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = TAGGED_VALUE.match(text)
            shape = SHAPE_VALUE.match(text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif shape and place is None:
                place = location(shape.group(2))
            elif not shape:
                raise CheckError(f"unparsed value in {category}: {text[:80]}")
        if place is None:
            raise CheckError(f"item of {category} has no shape")
        layer = category.split("_", 1)[1] if "_" in category else None
        ratio = values.get(RATIO_TAGS.get(layer))
        limit = limits[category]
        allowed = (limit == ALLOWED_LIMIT and ratio is not None and ratio <= ALLOWED_RATIO)
        items.append({"category": category, "cell": item.findtext("cell", ""), "x": place[0],
                      "y": place[1], "ratio": ratio, "limit": limit, "allowed": allowed})
    return limits, items


def summarize(items, limits):
    lines = ["", "Items by category"]
    counts = Counter(item["category"] for item in items)
    for name in CATEGORIES + sorted(set(limits) - set(CATEGORIES)):
        limit = "" if limits[name] is None else f"limit {limits[name]:g}"
        lines.append(f"  {name:18} {counts[name]:6}   {limit}")

    # One gate shows in each cumulative category from its first layer up.
    gates = defaultdict(list)
    for item in items:
        gates[(item["cell"], round(item["x"], 3), round(item["y"], 3))].append(item)
    ranked = sorted(gates.items(), key=lambda entry: -max(item["ratio"] or 0.0 for item in entry[1]))
    lines += ["", f"Gates in a category: {len(gates)}",
              f"  {'x um':>10} {'y um':>10} {'worst':>9}  {'verdict':9}  categories"]
    for (cell, x, y), found in ranked:
        worst = max((item["ratio"] for item in found if item["ratio"] is not None), default=None)
        verdict = "allowed" if all(item["allowed"] for item in found) else "violation"
        names = ", ".join(item["category"] for item in found)
        ratio = "-" if worst is None else f"{worst:.1f}"
        lines.append(f"  {x:10.3f} {y:10.3f} {ratio:>9}  {verdict:9}  {names}  (cell {cell})")
    return lines, gates


def item_lines(items):
    lines = ["", f"Items: {len(items)}",
             f"  {'category':18} {'x um':>10} {'y um':>10} {'ratio':>9} {'limit':>7}  {'verdict':9}  cell"]
    for item in sorted(items, key=lambda item: (item["category"], -(item["ratio"] or 0.0))):
        ratio = "-" if item["ratio"] is None else f"{item['ratio']:.1f}"
        limit = "-" if item["limit"] is None else f"{item['limit']:g}"
        verdict = "allowed" if item["allowed"] else "violation"
        lines.append(f"  {item['category']:18} {item['x']:10.3f} {item['y']:10.3f} "
                     f"{ratio:>9} {limit:>7}  {verdict:9}  {item['cell']}")
    return lines


def shorten(lines, summary):
    if len(lines) <= LISTED_LINES:
        return lines
    return lines[:LISTED_LINES] + [f"  ... {len(lines) - LISTED_LINES} more lines in {summary}"]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="fpc")
    parser.add_argument("--out", required=True, help="folder for the deck, log and report")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=TIMEOUT_MINUTES, help="minutes")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    summary = Path(args.summary)
    gds = Path(args.gds).resolve()
    report = out / "antenna_strict.lyrdb"
    log = out / "klayout.log"
    header = [f"Strict antenna deck on {args.gds}, top cell {args.top}"]
    start = time.time()
    status = 1

    try:
        for tool in ("klayout", "sed", "nice"):
            if shutil.which(tool) is None:
                raise CheckError(f"no tool {tool}")
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        decks = Path(os.environ["PDK_ROOT"]) / KIT_DECKS
        kit_deck = decks / "antenna.drc"
        if not kit_deck.is_file():
            raise CheckError(f"no kit deck {kit_deck}")
        if not gds.is_file():
            raise CheckError(f"no GDS {gds}")

        out.mkdir(parents=True, exist_ok=True)
        report.unlink(missing_ok=True)
        deck = derive_deck(kit_deck, decks, out)
        header += [f"Deck      {deck}, {len(SUBSTITUTIONS)} substitutions of {kit_deck}",
                   f"Report    {report}",
                   f"Log       {log}"]
        print("\n".join(header), flush=True)
        run_klayout(deck, gds, args.top, report, log, args.threads, args.timeout)
        header.append(f"Run time  {(time.time() - start) / 60:.1f} min")

        limits, items = read_report(report)
        lines, gates = summarize(items, limits)
        listed = item_lines(items)
        violations = [item for item in items if not item["allowed"]]
        allowed = len(items) - len(violations)
        failing = sum(1 for found in gates.values() if not all(item["allowed"] for item in found))
        if violations:
            verdict = (f"ANTENNA FAIL: {len(violations)} items on {failing} gates over the limit, "
                       f"{allowed} items allowed at a ratio up to {ALLOWED_RATIO:g}")
        else:
            verdict = (f"ANTENNA PASS: no violation, {allowed} items allowed "
                       f"at a ratio up to {ALLOWED_RATIO:g}")
            status = 0
        text = header + lines + listed + ["", verdict]
        shown = header[-1:] + shorten(lines, summary) + shorten(listed, summary) + ["", verdict]
    except CheckError as error:
        text = header + [f"ANTENNA FAIL {error}"]
        shown = text[-1:]
    except Exception as error:
        text = header + [f"ANTENNA FAIL the check stopped: {type(error).__name__}: {error}"]
        shown = text[-1:]

    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(text) + "\n")
    print("\n".join(shown))
    return status


if __name__ == "__main__":
    sys.exit(main())
