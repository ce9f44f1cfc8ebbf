# ----------------------------------------------------------------------------
# generate_bad.py  Small GDS with known antenna faults
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

import klayout.db as db

# Drawing layers of the kit's layer map
ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
VIA1    = (19, 0)

GATE_WIDTH  = 0.13
GATE_LENGTH = 0.5
WIRE_WIDTH  = 0.3
PITCH       = 20.0

# Metal1 lengths for a cumulative ratio of about 615 and 210 over one
# 0.065 um2 gate, against the limit of 200 and the 220 that may stand.
LONG_WIRE = 133.0
NEAR_WIRE = 45.5


class Builder:
    def __init__(self, top_name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(top_name)
        self.layers = {}

    def box(self, layer, left, bottom, right, top):
        if layer not in self.layers:
            self.layers[layer] = self.layout.layer(*layer)
        self.top.shapes(self.layers[layer]).insert(db.DBox(left, bottom, right, top))

    def gate(self, x, y):
        """Transistor whose poly ends in a contacted pad on field oxide."""
        self.box(ACTIV, x - 0.5, y, x + 0.5, y + GATE_LENGTH)
        self.box(GATPOLY, x - GATE_WIDTH / 2, y - 0.2, x + GATE_WIDTH / 2, y + 1.2)
        self.box(GATPOLY, x - 0.2, y + 1.0, x + 0.2, y + 1.4)
        self.box(CONT, x - 0.08, y + 1.12, x + 0.08, y + 1.28)
        return x, y + 1.2

    def wire(self, x, y, length):
        self.box(METAL1, x - WIRE_WIDTH / 2, y - WIRE_WIDTH / 2, x + length, y + WIRE_WIDTH / 2)
        return x + length - WIRE_WIDTH / 2, y

    def diode(self, x, y):
        """N+ diffusion of 1 um2 with its contact and Metal1 pad."""
        self.box(ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        self.box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        self.box(METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)

    def via1(self, x, y):
        self.box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        self.box(METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        self.box(METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)

    def write(self, path):
        options = db.SaveLayoutOptions()
        options.gds2_libname = "GENERATED"
        self.layout.write(str(path), options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="GDS to write")
    parser.add_argument("--top", default="antenna_bad")
    parser.add_argument("--clean", action="store_true",
                        help="write only nets that the strict deck passes")
    args = parser.parse_args()
    builder = Builder(args.top)

    # Near the limit, allowed
    x, y = builder.gate(0.0, 0.0)
    builder.wire(x, y, NEAR_WIRE)

    # Long Metal1 with its diode on Metal1
    x, y = builder.gate(0.0, PITCH)
    end_x, end_y = builder.wire(x, y, LONG_WIRE)
    builder.diode(end_x, end_y)

    if not args.clean:
        # Long Metal1 without a diode
        x, y = builder.gate(0.0, 2 * PITCH)
        builder.wire(x, y, LONG_WIRE)

        # Long Metal1 whose diode joins only through Metal2. The kit's deck
        # counts the diode for every layer and passes this net.
        x, y = builder.gate(0.0, 3 * PITCH)
        end_x, end_y = builder.wire(x, y, LONG_WIRE)
        builder.via1(end_x, end_y)
        builder.box(METAL2, end_x - 0.2, end_y - 0.2, end_x + 3.0, end_y + 0.2)
        builder.via1(end_x + 3.0, end_y)
        builder.diode(end_x + 3.0, end_y + 2.0)
        builder.box(METAL1, end_x + 2.85, end_y, end_x + 3.15, end_y + 2.0)

    Path(args.gds).parent.mkdir(parents=True, exist_ok=True)
    builder.write(args.gds)
    kind = "clean" if args.clean else "faulty"
    print(f"generated {kind} antenna test layout {args.gds}, top cell {args.top}, by {sys.argv[0]}")


if __name__ == "__main__":
    main()
