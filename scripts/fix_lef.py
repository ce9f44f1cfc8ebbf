#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fix_lef.py  Notch and TopMetal2 cut from the abstract's obstructions
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

FREE_LAYER = "TopMetal2"
FREE_MARKS = ("TopMetal2", "TopVia2")
ROUTING_SECTIONS = ("VIAS", "PINS", "SPECIALNETS", "NETS")


def fail(message):
    sys.exit(f"fix_lef: {message}")


def read_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


# ============================================================================
# Layout
# ============================================================================
def notch_corner(def_path):
    """Notch corner in um from the die polygon, after checking that the
    routed layout leaves TopMetal2 free."""
    units = None
    points = None
    section = None
    for number, line in enumerate(read_text(def_path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif words[0] in ROUTING_SECTIONS:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section and any(mark in line for mark in FREE_MARKS):
            fail(f"{def_path} line {number} uses {FREE_LAYER}, which the abstract leaves free")
    if units is None or points is None:
        fail(f"{def_path} has no UNITS or DIEAREA")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or (xs[2], ys[2]) in points \
            or (xs[1], ys[1]) not in points:
        fail(f"{def_path}: die is not an L with its notch at the north-east")
    return xs[1] / units, ys[1] / units


# ============================================================================
# Obstructions
# ============================================================================
def outside_notch(rect, notch_x, notch_y):
    """The parts of a rectangle outside the notch: a lower and a left piece."""
    x0, y0, x1, y1 = rect
    if x1 <= notch_x or y1 <= notch_y:
        return [rect]
    pieces = []
    if y0 < notch_y:
        pieces.append((x0, y0, x1, notch_y))
    if x0 < notch_x:
        pieces.append((x0, max(y0, notch_y), notch_x, y1))
    return pieces


def microns(value, units):
    text = f"{value / units:.{len(str(units)) - 1}f}"
    return text.rstrip("0").rstrip(".")


def fix(lef_text, notch_x, notch_y):
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", lef_text)
    if not units_match:
        fail("abstract has no DATABASE MICRONS")
    units = int(units_match.group(1))
    corner_x = round(notch_x * units)
    corner_y = round(notch_y * units)

    lines = lef_text.splitlines()
    start = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(start) != 1:
        fail(f"abstract has {len(start)} OBS sections, expected 1")
    end = start[0] + 1
    while end < len(lines) and lines[end].strip() != "END":
        end += 1
    if end == len(lines):
        fail("OBS section has no END")

    layers = {}
    layer = None
    for line in lines[start[0] + 1:end]:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:1] == ["LAYER"] and words[2:] == [";"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";" and layer:
            rect = tuple(round(float(w) * units) for w in words[1:5])
            layers[layer].extend(outside_notch(rect, corner_x, corner_y))
        else:
            fail(f"unparsed line in OBS: {line.strip()}")

    obstruction = []
    for layer, rects in layers.items():
        if layer == FREE_LAYER or not rects:
            continue
        obstruction.append(f"    LAYER {layer} ;")
        for rect in rects:
            obstruction.append("     RECT  " + " ".join(microns(v, units) for v in rect) + " ;")
    return "\n".join(lines[:start[0] + 1] + obstruction + lines[end:]) + "\n"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("layout", help="final DEF, for the die polygon and TopMetal2")
    parser.add_argument("output", help="LEF to write")
    args = parser.parse_args()

    notch_x, notch_y = notch_corner(args.layout)
    Path(args.output).write_text(fix(read_text(args.abstract), notch_x, notch_y))
    print(f"fix_lef: obstructions cut at the notch corner ({notch_x}, {notch_y}), {FREE_LAYER} dropped")


main()
