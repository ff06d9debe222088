import re
import sys

import pya

# CLASSES
# Colours are fixed so that pictures of successive runs compare at a glance.
# The top's and the partition's units never meet in one picture, so they share
# colours.
UNITS = {
    "u_rx": "#1f77b4",
    "u_stage": "#ff7f0e",
    "u_west": "#2ca02c",
    "u_east": "#d62728",
    "u_pkt": "#9467bd",
    "u_seq": "#8c564b",
    "u_tap": "#e377c2",
    "u_tap_link": "#17becf",
    "u_mbist": "#bcbd22",
    "u_rst_sync": "#000000",
    "u_mac": "#1f77b4",
    "u_fetch": "#ff7f0e",
    "u_fix": "#2ca02c",
}
SERVICES = {
    "top level": "#505050",
    "other unit": "#a0a0a0",
    "clock tree": "#ffd700",
    "repair buffers": "#9ecae1",
    "ties": "#d9c7a0",
    "antenna diodes": "#f4b6b6",
    "spare cells": "#00e5b0",
    "decaps": "#e8e8e8",
}

# Drawn from the bottom up, so that the units stand over the scattered ties,
# buffers and clock cells
DRAW_ORDER = ["decaps", "ties", "antenna diodes", "repair buffers", "clock tree", "top level", "other unit"] \
    + list(UNITS) + ["spare cells"]

LONG_SIDE = 700


def fail(text):
    sys.stderr.write("image.py: %s\n" % text)
    sys.exit(1)


# LEF
# Sizes of every macro, and the output pins of the cells
sizes = {}
blocks = set()
outputs = {}
for path in lefs.split(","):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

# DEF
with open(globals()["def"]) as source:
    text = source.read()


def section(name, required=True):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not start:
        if required:
            fail("no %s section in %s" % (name, globals()["def"]))
        return 0, ""
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        fail("%s section is not closed" % name)
    return int(start.group(1)), text[start.end():end]


design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
dbu = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                           text, re.M).groups()]

# Extent of the rows
row_x = []
for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                         text, re.M):
    x, y, sites, _, step, _ = [int(value) for value in match.groups()]
    row_x += [x, x + sites * step]
if not row_x:
    fail("no rows")

# Components
count, body = section("COMPONENTS")
placed = []
skipped = 0
for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", body):
    name, master, rest = match.groups()
    if master not in sizes:
        fail("no LEF macro for %s (%s)" % (master, name))
    if "fill" in master:
        skipped += 1
        continue
    where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
    if not where:
        skipped += 1
        continue
    x, y = int(where.group(1)), int(where.group(2))
    width, height = [round(size * dbu) for size in sizes[master]]
    if where.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed.append((name, master, pya.Box(x, y, x + width, y + height)))
if len(placed) + skipped != count:
    fail("read %d of %d components" % (len(placed) + skipped, count))

# Nets
# Clock nets and the instances on every net, for the clock tree and for the
# synthesized cells that carry no hierarchy in their names.
_, body = section("NETS")
clock_pins = set()
neighbours = {}
for chunk in body.split(";"):
    head = chunk.split("+", 1)
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
    if not terms:
        continue
    clock = re.search(r"\+\s*USE\s+CLOCK\b", chunk) is not None
    instances = [instance for instance, _ in terms if instance != "PIN"]
    for instance, pin in terms:
        if clock and instance != "PIN":
            clock_pins.add((instance, pin))
    if clock or len(instances) > 32:
        continue
    for instance in instances:
        neighbours.setdefault(instance, []).extend(instances)

# Regions
_, body = section("REGIONS", required=False)
regions = {}
for match in re.finditer(r"-\s+(\S+)([^;]*);", body):
    boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2).split("+")[0])
    if not boxes:
        fail("region %s has no box" % match.group(1))
    regions[match.group(1)] = [pya.Box(*[int(value) for value in box]) for box in boxes]

# CLASSIFY
SYNTHESIZED = re.compile(r"^_\d+_$")


def split_name(name):
    parts = re.split(r"(?<!\\)[./]", name)
    return parts[0] if len(parts) > 1 else None, parts[-1]


def drives_clock(name, master):
    return any((name, pin) in clock_pins for pin in outputs[master])


cells = {}
outlines = []
for name, master, box in placed:
    unit, base = split_name(name)
    if master in blocks:
        outlines.append((name, master, box))
        continue
    if "decap" in master:
        kind = "decaps"
    elif re.match(r"sg13g2_tie(hi|lo)", master):
        kind = "ties"
    elif "antenna" in master:
        kind = "antenna diodes"
    elif base.startswith("spare_"):
        kind = "spare cells"
    elif re.match(r"sg13g2_s?lgcp_", master) or re.match(r"clkload\d+$", base) \
            or re.match(r"sg13g2_(buf|inv)_", master) and drives_clock(name, master):
        kind = "clock tree"
    elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and not SYNTHESIZED.match(base) and "$" not in base:
        kind = "repair buffers"
    elif unit is not None:
        kind = unit if unit in UNITS else "other unit"
    elif SYNTHESIZED.match(base):
        kind = None
    else:
        kind = "top level"
    cells[name] = [kind, box]

# Synthesized cells without hierarchy
# Such a cell takes the unit that most of its neighbours on small signal nets
# belong to, in a few rounds; a cell that none of them claims is top-level logic.
for _ in range(4):
    found = {}
    for name, cell in cells.items():
        if cell[0] is not None:
            continue
        votes = {}
        for other in neighbours.get(name, []):
            kind = cells.get(other, [None])[0]
            if kind in UNITS or kind in ("top level", "other unit"):
                votes[kind] = votes.get(kind, 0) + 1
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    for name, kind in found.items():
        cells[name][0] = kind
for cell in cells.values():
    if cell[0] is None:
        cell[0] = "top level"

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(design)
layers = {}
for kind in ["band", "blocks", "macros"] + DRAW_ORDER + ["regions", "outlines", "labels"]:
    layers[kind] = layout.layer(len(layers) + 1, 0, kind)

die_box = pya.Box(*die)
scale = float(LONG_SIDE) / max(die_box.width(), die_box.height())
pixel = 1.0 / scale

# Cells
# Every cell is grown by under half a pixel, so that a placed cluster reads as
# an area of its colour and a lone cell still shows.
grow = round(0.4 * pixel)
counts = {}
for kind, box in cells.values():
    top.shapes(layers[kind]).insert(box.enlarged(grow, grow))
    counts[kind] = counts.get(kind, 0) + 1


def label(text, x, y, height):
    item = pya.Text(text, pya.Trans(pya.Trans.R0, round(x), round(y)), round(height * pixel), 2)
    item.halign = pya.Text.HAlignCenter
    item.valign = pya.Text.VAlignCenter
    top.shapes(layers["labels"]).insert(item)


# Partitions and SRAMs
# A partition is labelled by its line, an SRAM by the instances above it.
partitions = []
srams = []
for name, master, box in outlines:
    local = name.replace("\\", "")
    centre = box.center()
    if master.startswith("RM_"):
        srams.append(box)
        top.shapes(layers["macros"]).insert(box)
        parts = []
        for part in re.split(r"[./]", local):
            part = re.sub(r"^[ug]_", "", part)
            part = re.sub(r"\[(\d+)\]", r" \1", part).replace("_", " ")
            if part not in ("collar", "sram", "macro"):
                parts.append(part)
        title = " ".join(parts)
        height = min(20.0, box.width() / pixel / (0.8 * len(title) + 2))
        label("SRAM", centre.x, centre.y + 0.65 * height * pixel, height)
        label(title, centre.x, centre.y - 0.65 * height * pixel, height)
    else:
        partitions.append(box)
        top.shapes(layers["blocks"]).insert(box)
        number = re.search(r"(\d+)$", local)
        label("line " + number.group(1) if number else local, centre.x, centre.y, 26)

# North band
# From the staging SRAMs' north edge to the partitions' south edge, over the rows
if partitions and srams:
    bottom = max(box.top for box in srams)
    roof = min(box.bottom for box in partitions)
    if roof <= bottom:
        fail("the partitions overlap the SRAMs")
    top.shapes(layers["band"]).insert(pya.Box(min(row_x), bottom, max(row_x), roof))

# Placement regions
# A region too narrow for its name is labelled to its east.
for name, boxes in regions.items():
    for box in boxes:
        top.shapes(layers["regions"]).insert(box)
    box = boxes[0]
    length = 8 * len(name) * pixel
    if box.width() > length + 8 * pixel:
        label(name, box.center().x, box.top - 10 * pixel, 10)
    else:
        label(name, box.right + length / 2 + 6 * pixel, box.center().y, 10)

top.shapes(layers["outlines"]).insert(die_box.enlarged(-round(pixel), -round(pixel)))

# PICTURE
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")


def show(kind, fill, frame=None, dither=0, width=1, style=0):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layers[kind])
    node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = dither
    node.width = width
    node.line_style = style
    view.insert_layer(view.end_layers(), node)


show("band", "#ebebeb", "#808080")
show("blocks", "#ffffff", "#000000", width=2)
show("macros", "#c8c8c8", "#000000", width=2)
for kind in DRAW_ORDER:
    show(kind, UNITS.get(kind) or SERVICES[kind])
show("regions", "#000000", dither=1, width=2, style=2)
show("outlines", "#000000", dither=1, width=2)
show("labels", "#000000", width=0)

view.max_hier()
view.save_image_with_options(png, round(die_box.width() * scale), round(die_box.height() * scale), 0, 1, 0,
                             die_box.to_dtype(layout.dbu), False)

# Cells by class
for kind in DRAW_ORDER:
    if counts.get(kind):
        print("%-16s %s %7d" % (kind, UNITS.get(kind) or SERVICES[kind], counts[kind]))
print("%-16s %7d" % ("fill, unplaced", skipped))
