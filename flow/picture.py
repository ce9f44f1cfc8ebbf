# ----------------------------------------------------------------------------
# picture.py  Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------------
import os
import re
import pya

# ============================================================================
# Read
# ============================================================================
# The DEF is read as text, because the klayout reader drops the escapes
# that tell a hierarchy '/' from one inside a clock-tree buffer name.

# Macro sizes
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["END", macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# DEF sections
header, components, pins = [], [], []
target = header
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            target = components
        elif words[:1] == ["PINS"]:
            target = pins
        elif words[:2] == ["END", "PINS"]:
            break
        elif words[:1] == ["END"]:
            target = header
        else:
            target.append(line)


def statements(lines):
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if words[:1] == ["-"]:
            yield words


def placement(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


# Outline
for line in header:
    words = line.replace("(", " ").replace(")", " ").split()
    if words[:1] == ["DESIGN"]:
        design = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        micron = int(words[3])
    elif words[:1] == ["DIEAREA"]:
        corners = [pya.Point(int(words[index]), int(words[index + 1]))
                   for index in range(1, len(words) - 1, 2)]
        if len(corners) == 2:
            outline = pya.Polygon(pya.Box(corners[0], corners[1]))
        else:
            outline = pya.Polygon(corners)
die = outline.bbox()

# ============================================================================
# Instances by unit
# ============================================================================
# The unit is the first path element before an unescaped '/'. Clock-tree
# buffers carry an escaped '/' from their net name and belong to no unit.
unit_pattern = re.compile(r"((?:[^/\\]|\\.)+)/")
macros = []
cells_by_unit = {"": []}

for words in statements(components):
    name, master = words[1], words[2]
    place = placement(words)
    if place is None or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if master not in sizes:
        raise RuntimeError("no LEF size for %s of %s" % (master, name))
    x, y, orientation = place
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * micron), y + round(height * micron))
    match = unit_pattern.match(name)
    unit = match.group(1).replace("\\", "") if match else ""
    if master.startswith("RM_"):
        macros.append((unit, box))
    elif name.startswith("spare_") and not name.startswith("spare_tie"):
        cells_by_unit.setdefault("spare cells", []).append(box.enlarged(3 * micron, 3 * micron))
    else:
        cells_by_unit.setdefault(unit, []).append(box)

# ============================================================================
# Pins by interface
# ============================================================================
pin_groups = [
    ("core clock, reset", re.compile(r"core_"),               0x000000),
    ("Ipatov stream",     re.compile(r"ipt_"),                0x1f5fbf),
    ("STS stream",        re.compile(r"sts_"),                0xd0202a),
    ("verdict",           re.compile(r"vrd_"),                0x1a9641),
    ("APB",               re.compile(r"apb_|pclk|presetn"),   0x7b3294),
    ("test, scan",        re.compile(r"test_|scan_"),         0xe08000),
    ("other",             re.compile(r""),                    0x909090),
]
pins_by_group = {}

for words in statements(pins):
    place = placement(words)
    if place is None or "POWER" in words or "GROUND" in words:
        continue
    group = next(index for index, (label, pattern, color) in enumerate(pin_groups)
                 if pattern.match(words[1]))
    pins_by_group.setdefault(group, []).append(pya.Point(place[0], place[1]))

# ============================================================================
# Picture layout
# ============================================================================
picture = pya.Layout()
picture.dbu = 1.0 / micron
top = picture.create_cell(design)
styles = []


def layer(color, fill=True, width=1):
    index = picture.layer(len(styles), 0)
    styles.append((index, color, fill, width))
    return index


def text(string, x, y, height, align=pya.HAlign.HAlignLeft):
    label = pya.Text(string, pya.Trans(int(x), int(y)), int(height), -1)
    label.halign = align
    label.valign = pya.VAlign.VAlignBottom
    top.shapes(text_layer).insert(label)


# Layers
# Layers later in the list are drawn over earlier ones. The text layer has
# no frame, because a framed text layer also marks every text origin.
other_layer = layer(0xb4b4b4)
macro_fill_layer = layer(0xe4e4e4)
macro_layer = layer(0x505050, fill=False)
outline_layer = layer(0x000000, fill=False, width=2)
pin_layers = [layer(color) for label, pattern, color in pin_groups]
text_layer = layer(0x000000, width=0)

# Unit colours
unit_colors = {
    "u_core_reset_sync":  0x604e97,
    "u_apb_reset_sync":   0xf6a600,
    "u_ipt_in":           0xf99379,
    "u_sts_in":           0xb3446c,
    "u_bank_ctrl":        0xdcd300,
    "u_ipt_ram0":         0x00d0d0,
    "u_ipt_ram1":         0x6f8fcf,
    "u_sts_ram0":         0xe25822,
    "u_sts_ram1":         0x2b3d26,
    "u_window_loader":    0x875692,
    "u_lag_shifter":      0xbe0032,
    "gen_lane[0].u_lane": 0xf3c300,
    "gen_lane[1].u_lane": 0x882d17,
    "gen_lane[2].u_lane": 0xa1caf1,
    "gen_lane[3].u_lane": 0x1b3a6b,
    "gen_lane[4].u_lane": 0xe68fac,
    "gen_lane[5].u_lane": 0x8db600,
    "u_reduce":           0xc2b280,
    "u_peak":             0xf38400,
    "u_interp":           0x008856,
    "u_compare":          0x0067a5,
    "u_seq":              0xd000d0,
    "u_apb":              0x654522,
    "u_cdc":              0x00a0b0,
    "u_mbist":            0xff0000,
    "u_ipt_bist_stage":   0x202020,
    "u_sts_bist_stage":   0x202020,
    "spare cells":        0x00ff80,
}
spare_colors = [0x5f5f00, 0x00ff80, 0xff4080, 0x404040]
units = [unit for unit in unit_colors if unit in cells_by_unit]
units += sorted(unit for unit in cells_by_unit if unit and unit not in unit_colors)
unit_layers = {"": other_layer}
for unit in units:
    color = unit_colors.get(unit) or spare_colors[len(unit_layers) % len(spare_colors)]
    unit_layers[unit] = layer(color)

# Outline and cells
top.shapes(outline_layer).insert(outline)
for unit, boxes in cells_by_unit.items():
    shapes = top.shapes(unit_layers[unit])
    for box in boxes:
        shapes.insert(box)

# SRAM macros
for unit, box in macros:
    top.shapes(macro_fill_layer).insert(box)
    top.shapes(macro_layer).insert(box)
    text(unit + " SRAM", box.center().x, box.center().y - 10 * micron, 20 * micron,
         pya.HAlign.HAlignCenter)

# Pin marks
mark_length = 24 * micron
mark_width = 6 * micron
for group, points in pins_by_group.items():
    for point in points:
        nearest = min(outline.each_edge(), key=lambda edge: edge.distance_abs(point))
        direction = nearest.d()
        normal = pya.DVector(direction.y, -direction.x) / direction.length()
        if outline.inside(point + pya.Vector(normal * 2 * micron)):
            normal = -normal
        end = point + pya.Vector(normal * mark_length)
        side = pya.Vector(abs(normal.y) * mark_width / 2, abs(normal.x) * mark_width / 2)
        top.shapes(pin_layers[group]).insert(pya.Box(point - side, end + side))

# ============================================================================
# Legend
# ============================================================================
notch = (pya.Region(die) - pya.Region(outline)).bbox()
line = min(27 * micron, (notch.height() - 120 * micron) / (len(units) + 4))
height = line * 16 / 27
x = notch.left + 50 * micron
y = notch.top - 60 * micron

text(design + "  " + os.path.basename(def_file), x, y, 1.4 * height)
y -= 1.8 * line
top_y = y

text("unit", x, y, height)
text("cells", x + 370 * micron, y, height, pya.HAlign.HAlignRight)
y -= line
for unit in units + [""]:
    top.shapes(unit_layers[unit]).insert(pya.Box(x, y, x + height, y + height))
    text(unit or "no unit", x + 1.6 * height, y, height)
    text("%d" % len(cells_by_unit[unit]), x + 370 * micron, y, height, pya.HAlign.HAlignRight)
    y -= line

x += 440 * micron
y = top_y
text("pins", x, y, height)
y -= line
for group in sorted(pins_by_group):
    top.shapes(pin_layers[group]).insert(pya.Box(x, y, x + height, y + height))
    text(pin_groups[group][0], x + 1.6 * height, y, height)
    y -= line

# ============================================================================
# Render
# ============================================================================
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, color, fill, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % index
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = die.enlarged(40 * micron)
view.save_image_with_options(out, 1100, 1100, oversampling=1, target=frame.to_dtype(picture.dbu))
