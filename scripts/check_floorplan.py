# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of the placed block
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

import odb

# The memory test of release 1.3 added 34,000 um2 inside the frozen outline.
UTILIZATION_TARGET = 0.484
UTILIZATION_TOLERANCE = 0.03
REGION_DENSITY_MAX = 0.66
CORNER_SQUARE_UM = 150.0
CORNER_DENSITY_MAX = 50.0
CHANNEL_UM = (60.0, 80.0)
CHAINS = 8
CHAIN_BALANCE = 0.05
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MACRO_PAIRS = {
    "ipt": ("u_ipt_ram0/u_macro", "u_ipt_ram1/u_macro", "north-west arm"),
    "sts": ("u_sts_ram0/u_macro", "u_sts_ram1/u_macro", "south-east arm"),
}
BIST_STAGES = {
    "ipt": "u_ipt_bist_stage",
    "sts": "u_sts_bist_stage",
}


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ============================================================================
# Outline
# ============================================================================
class Outline:
    def __init__(self, block):
        self.block = block
        points = [(p.x(), p.y()) for p in block.getDieAreaPolygon().getPoints()]
        if points[0] == points[-1]:
            points = points[:-1]
        self.points = points
        core = block.getCoreArea()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        self.inner_x = (core.xMin() + core.xMax()) // 2
        self.inner_y = (core.yMin() + core.yMax()) // 2
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        self.notch_x = xs[1] if len(xs) == 3 else None
        self.notch_y = ys[1] if len(ys) == 3 else None

    def l_core_area(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0) - (x1 - self.inner_x) * (y1 - self.inner_y)

    def region(self, x, y):
        if x >= self.inner_x and y >= self.inner_y:
            return "notch"
        if x < self.inner_x and y >= self.inner_y:
            return "north-west arm"
        if x >= self.inner_x and y < self.inner_y:
            return "south-east arm"
        return "south-west quadrant"


def check_outline(check, outline):
    check.expect(len(outline.points) == 6, f"die is not an L: {len(outline.points)} vertices")
    if outline.notch_x is None or outline.notch_y is None:
        check.expect(False, "die polygon has no notch corner")
        return
    die_x0, die_y0, die_x1, die_y1 = outline.die
    corner = (outline.notch_x, outline.notch_y)
    check.expect(corner in outline.points and (die_x1, die_y1) not in outline.points,
                 "notch is not at the north-east corner")
    half_x = (outline.notch_x - die_x0) / (die_x1 - die_x0)
    half_y = (outline.notch_y - die_y0) / (die_y1 - die_y0)
    check.expect(0.45 < half_x < 0.55 and 0.45 < half_y < 0.55,
                 f"notch is not a quarter: corner at {half_x:.2f}, {half_y:.2f} of the die")


# ============================================================================
# Utilization and density
# ============================================================================
def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def is_filler(inst):
    return inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL")


def check_utilization(check, block, outline, label):
    used = sum(cell_area(i) for i in block.getInsts() if not is_filler(i))
    utilization = used / outline.l_core_area()
    print(f"{label} utilization over the L: {100 * utilization:.1f}%")
    check.expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"{label} utilization {100 * utilization:.1f}% is not {100 * UTILIZATION_TARGET:.1f}% "
                 f"within {100 * UTILIZATION_TOLERANCE:.0f} points")


def region_areas(block, outline):
    x0, y0, x1, y1 = outline.core
    areas = {
        "north-west arm": (outline.inner_x - x0) * (y1 - outline.inner_y),
        "south-east arm": (x1 - outline.inner_x) * (outline.inner_y - y0),
        "south-west quadrant": (outline.inner_x - x0) * (outline.inner_y - y0),
    }
    for blockage in block.getBlockages():
        if blockage.getMaxDensity() > 0 or blockage.isSoft():
            continue
        box = blockage.getBBox()
        for name in areas:
            areas[name] -= overlap(box, name, outline)
    return areas


def overlap(box, region, outline):
    x0, y0, x1, y1 = outline.core
    bounds = {
        "north-west arm": (x0, outline.inner_y, outline.inner_x, y1),
        "south-east arm": (outline.inner_x, y0, x1, outline.inner_y),
        "south-west quadrant": (x0, y0, outline.inner_x, outline.inner_y),
    }[region]
    width = min(box.xMax(), bounds[2]) - max(box.xMin(), bounds[0])
    height = min(box.yMax(), bounds[3]) - max(box.yMin(), bounds[1])
    return max(width, 0) * max(height, 0)


def check_regions(check, block, outline):
    free = region_areas(block, outline)
    used = {name: 0 for name in free}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_filler(inst):
            continue
        box = inst.getBBox()
        region = outline.region((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if region in used:
            used[region] += cell_area(inst)
    for name, area in free.items():
        density = used[name] / area
        print(f"{name} density at global placement: {100 * density:.1f}%")
        check.expect(density <= REGION_DENSITY_MAX,
                     f"{name} density {100 * density:.1f}% over {100 * REGION_DENSITY_MAX:.0f}%")


# ============================================================================
# Keep-outs
# ============================================================================
def check_keepouts(check, block, outline):
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMax() > outline.notch_x and box.yMax() > outline.notch_y:
            check.expect(False, f"cell {inst.getName()} reaches into the notch")
    corner = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if 0 < blockage.getMaxDensity() <= CORNER_DENSITY_MAX and \
                box.xMax() == outline.inner_x and box.yMax() == outline.inner_y:
            corner = box
    check.expect(corner is not None, "no partial blockage at the inside corner")
    if corner is not None:
        side = min(corner.getDX(), corner.getDY()) / dbu
        check.expect(abs(side - CORNER_SQUARE_UM) <= 10.0,
                     f"inside-corner blockage is {side:.0f} um, not about {CORNER_SQUARE_UM:.0f} um")

    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = [b for b in block.getBlockages()
                if b.getMaxDensity() == 0 and not b.isSoft()
                and b.getBBox().xMin() < box.xMin() and b.getBBox().yMin() < box.yMin()
                and b.getBBox().xMax() > box.xMax() and b.getBBox().yMax() > box.yMax()]
        check.expect(len(halo) > 0, f"macro {inst.getName()} has no halo")

    layers = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= outline.notch_x and box.yMin() <= outline.notch_y and \
                box.xMax() >= outline.die[2] and box.yMax() >= outline.die[3]:
            layers.add(box.getTechLayer().getName())
    missing = [name for name in SIGNAL_LAYERS if name not in layers]
    check.expect(not missing, f"notch has no routing obstruction on {', '.join(missing)}")


# ============================================================================
# Pins
# ============================================================================
def pin_edges(block, outline, bterm):
    edges = set()
    x0, y0, x1, y1 = outline.die
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() == x0:
                edges.add("west")
            if box.yMin() == y0:
                edges.add("south")
            if box.xMax() == outline.notch_x and box.yMin() >= outline.notch_y:
                edges.add("notch")
            if box.yMax() == outline.notch_y and box.xMin() >= outline.notch_x:
                edges.add("notch")
            if box.xMax() == x1 or box.yMax() == y1:
                edges.add("outer")
            edges.add(("layer", box.getTechLayer().getName()))
            edges.add(("x", (box.xMin() + box.xMax()) // 2))
    return edges


def expected_edge(name):
    if name.startswith("ipt_"):
        return "west"
    if name.startswith("sts_"):
        return "notch"
    return "south"


def check_pins(check, block, outline):
    positions = {"vrd": [], "south_rest": [], "core_clk": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = pin_edges(block, outline, bterm)
        want = expected_edge(name)
        check.expect(want in edges, f"pin {name} is not on the {want} edge")
        for item in edges:
            if isinstance(item, tuple) and item[0] == "layer":
                check.expect(item[1] in SIGNAL_LAYERS, f"pin {name} on {item[1]}")
            if isinstance(item, tuple) and item[0] == "x" and want == "south":
                if name.startswith("vrd_"):
                    key = "vrd"
                elif name == "core_clk":
                    key = "core_clk"
                else:
                    key = "south_rest"
                positions[key].append(item[1])
    if positions["vrd"] and positions["south_rest"]:
        check.expect(max(positions["vrd"]) < min(positions["south_rest"]),
                     "APB, reset and test pins are not east of the verdict pins")
        check.expect(min(positions["vrd"]) >= outline.inner_x - 200 * block.getDbUnitsPerMicron(),
                     "verdict pins are not beside the compare unit in the south-east arm")
    # Release 1.1 moved core_clk below the centroid of the L, so that the
    # clock tree's trunk runs straight north from the pin: it stands under
    # the south-west quadrant, west of the verdict pins.
    check.expect(len(positions["core_clk"]) == 1, "core_clk has no single pin on the south edge")
    if positions["core_clk"] and positions["vrd"]:
        check.expect(max(positions["core_clk"]) < min(outline.inner_x, min(positions["vrd"])),
                     "core_clk is not under the south-west quadrant, west of the verdict pins")


# ============================================================================
# Macros
# ============================================================================
def check_macros(check, block, outline):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid()
    macros = {i.getName(): i for i in block.getInsts() if i.getMaster().isBlock()}
    check.expect(len(macros) == 4, f"{len(macros)} macros, expected 4")
    for pair, (upper_name, lower_name, arm) in MACRO_PAIRS.items():
        upper = macros.get(upper_name)
        lower = macros.get(lower_name)
        if upper is None or lower is None:
            check.expect(False, f"{pair} macro pair incomplete")
            continue
        check.expect(upper.getOrient() == "R0", f"{upper_name} is {upper.getOrient()}, not R0")
        check.expect(lower.getOrient() == "MX", f"{lower_name} is {lower.getOrient()}, not MX")
        top = upper.getBBox()
        bottom = lower.getBBox()
        check.expect(top.xMin() == bottom.xMin(), f"{pair} macros are not aligned")
        channel = (top.yMin() - bottom.yMax()) / dbu
        check.expect(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                     f"{pair} channel is {channel:.1f} um, not {CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f}")
        for inst in (upper, lower):
            box = inst.getBBox()
            region = outline.region((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            check.expect(region == arm, f"{inst.getName()} lies in the {region}, not the {arm}")
            check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0,
                         f"{inst.getName()} is off the manufacturing grid")
            check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         f"{inst.getName()} is not fixed")
    for name, inst in macros.items():
        for other_name, other in macros.items():
            if name < other_name:
                a = inst.getBBox()
                b = other.getBBox()
                apart = a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()
                check.expect(apart, f"{name} overlaps {other_name}")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                check.expect(net is not None and net.getName() in ("VDD", "VSS"),
                             f"supply pin {name}/{iterm.getMTerm().getName()} is unconnected")


# ============================================================================
# BIST register stages
# ============================================================================
def pair_channel(block, pair):
    upper_name, lower_name, _ = MACRO_PAIRS[pair]
    upper = block.findInst(upper_name)
    lower = block.findInst(lower_name)
    if upper is None or lower is None:
        return None
    top = upper.getBBox()
    bottom = lower.getBBox()
    return (max(top.xMin(), bottom.xMin()), bottom.yMax(), min(top.xMax(), bottom.xMax()), top.yMin())


def inside(box, area):
    x0, y0, x1, y1 = area
    return x0 <= box.xMin() and box.xMax() <= x1 and y0 <= box.yMin() and box.yMax() <= y1


def span(block, boxes):
    x0 = microns(block, min(b.xMin() for b in boxes))
    y0 = microns(block, min(b.yMin() for b in boxes))
    x1 = microns(block, max(b.xMax() for b in boxes))
    y1 = microns(block, max(b.yMax() for b in boxes))
    return f"x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f} um"


def check_bist_stages(check, floorplan, placed):
    """Registers of each BIST stage in their pair's channel; other stage cells are listed."""
    for pair, stage in BIST_STAGES.items():
        prefix = stage + "/"
        designed = sorted(i.getName() for i in floorplan.getInsts()
                          if i.getName().startswith(prefix) and "dfrbp" in i.getMaster().getName())
        check.expect(designed, f"no registers of {stage} in the floorplan database")
        channel = pair_channel(placed, pair)
        if channel is None or channel[0] >= channel[2] or channel[1] >= channel[3]:
            check.expect(False, f"no {pair} channel for {stage}")
            continue
        x0, y0, x1, y1 = (microns(placed, value) for value in channel)
        print(f"{pair} channel {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um")

        boxes = []
        outside = []
        missing = []
        for name in designed:
            inst = placed.findInst(name)
            if inst is None:
                missing.append(name)
                continue
            boxes.append(inst.getBBox())
            if not inside(inst.getBBox(), channel):
                outside.append(inst)
        check.expect(boxes or not designed, f"no cell of {stage} left after placement")
        if boxes:
            print(f"{stage} {len(boxes) - len(outside):4d} of {len(boxes)} registers in the channel, {span(placed, boxes)}")
        if missing:
            print(f"{stage} {len(missing):4d} cells removed by repair, {', '.join(missing[:3])}")
        if outside:
            x, y = outside[0].getLocation()
            check.expect(False, f"{stage} register {outside[0].getName()} lies outside the {pair} channel at "
                                f"{microns(placed, x):.2f} {microns(placed, y):.2f} um, one of {len(outside)}")

        known = set(designed)
        added = [i for i in placed.getInsts() if i.getName().startswith(prefix) and i.getName() not in known]
        if added:
            within = sum(1 for i in added if inside(i.getBBox(), channel))
            print(f"{stage} {len(added):4d} other cells, {within} in the channel, "
                  f"{span(placed, [i.getBBox() for i in added])}")


# ============================================================================
# Scan chains
# ============================================================================
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") else inst.findITerm("GATE_N").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        for pin in ("CLK", "A"):
            iterm = source.findITerm(pin)
            if iterm is not None:
                net = iterm.getNet()
                break
        else:
            return None
    return None


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def is_first_stage(inst, domains):
    net = inst.findITerm("D").getNet()
    if net is None:
        return True
    driver = driver_of(net)
    if driver is None:
        return False
    source = driver.getInst()
    if source.getMaster().getName().startswith("sg13g2_tie"):
        return True
    return is_scan_flop(source) and domains.get(source.getName()) != domains.get(inst.getName())


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))


def next_in_chain(net):
    """Scan data pin, lockup latch or scan_out port that a net reaches through buffers."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and is_scan_flop(inst):
                found.append(("flop", inst))
            elif pin == "D" and inst.getMaster().getName().startswith("sg13g2_dll"):
                found.append(("latch", inst))
            elif pin == "A" and is_buffer(inst):
                pending.append(inst.findITerm("X").getNet())
    return found


def check_chains(check, block):
    flops = [i for i in block.getInsts() if is_scan_flop(i)]
    domains = {inst.getName(): clock_root(inst) for inst in flops}
    lengths = []
    seen = set()
    for k in range(CHAINS):
        port = block.findBTerm(f"scan_in[{k}]")
        if port is None:
            check.expect(False, f"no port scan_in[{k}]")
            continue
        net = port.getNet()
        length = 0
        previous = None
        last = None
        ended = False
        for _ in range(len(flops) + CHAINS):
            found = next_in_chain(net)
            elements = [item for item in found if item[0] != "port"]
            ports = [item[1] for item in found if item[0] == "port"]
            if len(elements) > 1:
                check.expect(False, f"chain {k} forks after {length} flops")
                break
            if not elements:
                ended = f"scan_out[{k}]" in ports
                break
            kind, element = elements[0]
            if kind == "flop":
                if previous is not None and domains[previous.getName()] != domains[element.getName()]:
                    check.expect(False, f"chain {k} changes clock at {element.getName()} without a lockup latch")
                length += 1
                seen.add(element.getName())
                previous = element
                last = element
            else:
                previous = None
            net = element.findITerm("Q").getNet()
        check.expect(ended, f"chain {k} does not reach scan_out[{k}]")
        lengths.append(length)
        if last is not None:
            check.expect(not is_first_stage(last, domains),
                         f"chain {k} ends on a synchronizer first stage {last.getName()}")
    print(f"scan chain lengths: {lengths}")
    check.expect(len(lengths) == CHAINS and min(lengths) > 0, f"{len(lengths)} chains, expected {CHAINS}")
    if lengths and min(lengths) > 0:
        check.expect((max(lengths) - min(lengths)) / max(lengths) <= CHAIN_BALANCE,
                     f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
    unchained = [i.getName() for i in flops if i.getName() not in seen]
    check.expect(not unchained, f"{len(unchained)} scan flops in no chain")


# ============================================================================
# Routing layers
# ============================================================================
def check_layers(check, block, flow_dir):
    settings = []
    for path in sorted(Path(flow_dir).glob("*.tcl")):
        for line in path.read_text().splitlines():
            match = re.search(r"set_routing_layers\s.*-signal\s+(\S+)-(\S+)", line)
            if match:
                settings.append((path.name, match.group(1), match.group(2)))
    check.expect(settings, "the flow sets no signal routing layers")
    for name, low, high in settings:
        check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                     f"{name} routes signals on {low} to {high}, outside Metal1 to {TOP_SIGNAL_LAYER}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    check.expect(layer is None or layer.getName() != "TopMetal2",
                                 f"supply {net.getName()} uses TopMetal2")
        else:
            wire = net.getWire()
            if wire is not None:
                for shape in odb.getWireShapes(wire) if hasattr(odb, "getWireShapes") else []:
                    check.expect(shape.getTechLayer().getName() in SIGNAL_LAYERS,
                                 f"net {net.getName()} routed on {shape.getTechLayer().getName()}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the power grid")
    parser.add_argument("--global-placement", required=True, help="database after global placement")
    parser.add_argument("--placed", required=True, help="database after detailed placement")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    args = parser.parse_args()

    check = Checker()

    # The floorplan database stays open for the stage check after placement.
    floorplan_db, floorplan = load(args.floorplan)
    outline = Outline(floorplan)
    check_outline(check, outline)
    check_utilization(check, floorplan, outline, "floorplan")

    _, global_placement = load(args.global_placement)
    check_regions(check, global_placement, Outline(global_placement))

    _, placed = load(args.placed)
    outline = Outline(placed)
    check_keepouts(check, placed, outline)
    check_pins(check, placed, outline)
    check_macros(check, placed, outline)
    check_bist_stages(check, floorplan, placed)
    check_chains(check, placed)
    check_layers(check, placed, args.flow)

    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
