import math
import os
import re

import pya

# COLOURS
# Units keep the colours that the run records name, looked up without the index
# of the instance (u_bus_stage0 to u_bus_stage2 share one). The register file is
# a darker red than before, so that it stands apart from the spares.
UNIT_COLOURS = {
    "u_track": 0x1f77b4, "u_recon": 0xff7f0e, "u_corr": 0x2ca02c, "u_derot": 0x9467bd,
    "u_frame": 0x8c564b, "u_store": 0xe377c2, "u_seq": 0xbcbd22, "u_bus_stage": 0x17becf,
    "u_regs": 0x8b0000, "u_cfg_cdc": 0x9467bd, "u_sts_cdc": 0x8c564b,
    "u_seed_gen": 0x2ca02c, "u_slot_timer": 0xbcbd22,
}
OTHER_UNIT_COLOURS = [0x393b79, 0x637939, 0x7b4173, 0x3182bd, 0xe6550d, 0x31a354, 0x756bb1]
CLASS_COLOURS = {"other": 0xc8c8c8, "spare": 0xff0000, "used": 0x000000, "macro": 0x7f7f7f}
CLASS_LABELS = {"other": "other cells", "spare": "spare cells", "used": "used spare cells"}

# PIXEL SIZES
# Text is drawn in KLayout's fixed screen font, 8 pixels a character, so the
# margins are laid out in pixels and scaled to microns afterwards.
CHAR = 8
LINE = 16
PAD = 6
GAP = 6
ARROW = 22
SWATCH = 10

# BOXES
dbu = 0.001
die = None
cells = {}
blocks = []
pins = []
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "dbu":
            dbu = 1.0 / int(fields[1])
        if len(fields) < 5:
            continue
        kind, box, extra = fields[0], pya.Box(*[int(value) for value in fields[1:5]]), fields[5:]
        if kind == "die":
            die = box
        elif kind == "block":
            blocks.append((box, *extra))
        elif kind == "pin":
            pins.append((box, *extra))
        else:
            cells.setdefault(kind, []).append(box)
if die is None:
    raise RuntimeError(f"layout picture: no die line in {boxes}")

# LEGEND ENTRIES
# Instances of one unit with an index (u_bus_stage0, u_bus_stage1) make one
# entry, and a unit without a colour of its own takes the next free one.
units = {}
for name in sorted(cells):
    if name.startswith("u_"):
        units.setdefault(re.sub(r"\d+$", "", name), []).append(name)
free_colours = [colour for colour in OTHER_UNIT_COLOURS if colour not in UNIT_COLOURS.values()]
entries = []
for stem, names in sorted(units.items()):
    colour = UNIT_COLOURS.get(stem) or (free_colours or [0x000000]).pop(0)
    label = names[0] if len(names) == 1 else f"{names[0]}-{names[-1][len(stem):]}"
    entries.append((names, colour, label))
for name in ("other", "spare", "used"):
    if name in cells:
        entries.append(([name], CLASS_COLOURS[name], CLASS_LABELS[name]))
listed = {name for names, _, _ in entries for name in names}
for name in sorted(set(cells) - listed - {"macro"}):
    entries.append(([name], (free_colours or [0x000000]).pop(0), name))
if "macro" in cells:
    masters = sorted({master for _, master, _, _ in blocks})
    label = ", ".join(f"{master} ({sum(1 for block in blocks if block[1] == master)})" for master in masters)
    entries.append((["macro"], CLASS_COLOURS["macro"], label or f"macros ({len(cells['macro'])})"))

# PORTS
# Each side lists its ports by direction, a family of buses under its common
# prefix (s_tdata, s_tlast, s_tuser, s_tvalid as s_t*).
def side_of(box):
    centre = box.center()
    distances = {"north": die.top - centre.y, "south": centre.y - die.bottom,
                 "west": centre.x - die.left, "east": die.right - centre.x}
    return min(distances, key=distances.get)


def port_labels(names):
    families = {}
    for name in sorted(names):
        families.setdefault(name.split("_")[0], []).append(name)
    return sorted(family[0] if len(family) == 1 else os.path.commonprefix(family) + "*"
                  for family in families.values())


ports = {}
for box, name, direction in pins:
    ports.setdefault((side_of(box), direction), set()).add(re.sub(r"\[.*", "", name))
groups = {side: [(direction, port_labels(ports[(side, direction)]))
                 for direction in ("INPUT", "OUTPUT", "INOUT") if (side, direction) in ports]
          for side in ("north", "south", "west", "east")}

# MARGINS
width = int(width)
stack = {side: [(direction, label) for direction, labels in groups[side] for label in labels]
         for side in ("west", "east")}
margins = {side: PAD + (max(len(label) for _, label in stack[side]) * CHAR + GAP + ARROW + GAP
                        if stack[side] else 0)
           for side in ("west", "east")}
scale = die.width() * dbu / (width - margins["west"] - margins["east"])


def wrap(items, room):
    lines = [[]]
    for item in items:
        if lines[-1] and len(", ".join(lines[-1] + [item])) * CHAR > room:
            lines.append([])
        lines[-1].append(item)
    return [", ".join(line) for line in lines]


room = width - 2 * PAD - SWATCH - GAP
rows = {side: [(direction, text) for direction, labels in groups[side] for text in wrap(labels, room)]
        for side in ("north", "south")}
decade = 10 ** math.floor(math.log10(120 * scale))
bar = max(step * decade for step in (1, 2, 5) if step * decade <= 120 * scale)
bar_label = f"{bar:g} um"
items = [(int(bar / scale) + GAP + len(bar_label) * CHAR, None)] + \
        [(SWATCH + GAP + len(label) * CHAR, (names, label)) for names, _, label in entries]
legend = [[]]
position = PAD
for item_width, item in items:
    if legend[-1] and position + item_width > width - PAD:
        legend.append([])
        position = PAD
    legend[-1].append((position, item))
    position += item_width + 3 * GAP
north = PAD + len(rows["north"]) * LINE + (GAP if rows["north"] else 0)
die_height = int(round(die.height() * dbu / scale))
south = GAP + len(rows["south"]) * LINE + GAP + len(legend) * LINE + PAD
height = north + die_height + south
left = die.left * dbu - margins["west"] * scale
top_edge = die.top * dbu + north * scale


def point(x, y):
    return pya.DPoint(left + x * scale, top_edge - y * scale)


def pixel_box(x0, y0, x1, y1):
    return pya.DBox(point(x0, y0), point(x1, y1))


# LAYOUT
layout = pya.Layout()
layout.dbu = dbu
cell = layout.create_cell("picture")
layers = {}
colours = {}
for names, colour, _ in entries:
    for name in names:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        colours[layers[name]] = colour
        for box in cells[name]:
            cell.shapes(layers[name]).insert(box)
outline = layout.layer(1000, 0, "die")
ink = layout.layer(1001, 0, "ink")
text_layer = layout.layer(1002, 0, "text")
macro_text_layer = layout.layer(1003, 0, "macro text")
cell.shapes(outline).insert(die)


def text(layer, string, x, y, align=pya.HAlign.HAlignLeft):
    label = pya.DText(string, point(x, y).x, point(x, y).y)
    label.halign = align
    label.valign = pya.VAlign.VAlignCenter
    cell.shapes(layer).insert(label)


def arrow(x0, y0, x1, y1):
    length = math.hypot(x1 - x0, y1 - y0)
    dx, dy = (x1 - x0) / length, (y1 - y0) / length
    head = 7
    shaft = [(x0 - dy, y0 + dx), (x1 - head * dx - dy, y1 - head * dy + dx)]
    points = [shaft[0], shaft[1], (x1 - head * dx - 4 * dy, y1 - head * dy + 4 * dx), (x1, y1),
              (x1 - head * dx + 4 * dy, y1 - head * dy - 4 * dx),
              (x1 - head * dx + dy, y1 - head * dy - dx), (x0 + dy, y0 - dx)]
    cell.shapes(ink).insert(pya.DPolygon([point(x, y) for x, y in points]))


def port_arrow(direction, outer, inner):
    # Inputs point at the die, outputs away from it
    (x0, y0), (x1, y1) = (outer, inner) if direction == "INPUT" else (inner, outer)
    if direction == "INOUT":
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        arrow(*middle, x0, y0)
        arrow(*middle, x1, y1)
    else:
        arrow(x0, y0, x1, y1)


# PORT LABELS
die_left, die_right = margins["west"], width - margins["east"]
die_top, die_bottom = north, north + die_height
for side, sign in (("west", -1), ("east", 1)):
    edge = die_left if side == "west" else die_right
    y = (die_top + die_bottom) / 2 - (len(stack[side]) - 1) * LINE / 2
    for direction, label in stack[side]:
        tip = edge + sign * 2
        tail = tip + sign * ARROW
        port_arrow(direction, (tail, y), (tip, y))
        text(text_layer, label, tail + sign * GAP, y,
             pya.HAlign.HAlignRight if side == "west" else pya.HAlign.HAlignLeft)
        y += LINE
for side in ("north", "south"):
    for index, (direction, line) in enumerate(rows[side]):
        if side == "north":
            y = die_top - GAP - (len(rows[side]) - index - 0.5) * LINE
        else:
            y = die_bottom + GAP + (index + 0.5) * LINE
        x = width / 2 - (SWATCH + GAP + len(line) * CHAR) / 2
        inner, outer = (y + LINE / 2 - 1, y - LINE / 2 + 1) if side == "north" else (y - LINE / 2 + 1, y + LINE / 2 - 1)
        port_arrow(direction, (x + SWATCH / 2, outer), (x + SWATCH / 2, inner))
        text(text_layer, line, x + SWATCH + GAP, y)

# MACRO NAMES
for box, master, name, orient in blocks:
    x0, y0 = (box.left * dbu - left) / scale, (top_edge - box.top * dbu) / scale
    x1, y1 = (box.right * dbu - left) / scale, (top_edge - box.bottom * dbu) / scale
    label = f"{name} {orient}"
    if len(label) * CHAR + 2 * GAP <= x1 - x0 and y1 - y0 >= 2 * LINE:
        text(macro_text_layer, label, (x0 + x1) / 2, (y0 + y1) / 2, pya.HAlign.HAlignCenter)

# SCALE BAR AND LEGEND
y = die_bottom + GAP + len(rows["south"]) * LINE + GAP + LINE / 2
for line in legend:
    for x, item in line:
        if item is None:
            length = bar / scale
            cell.shapes(ink).insert(pixel_box(x, y - 1, x + length, y + 1))
            cell.shapes(ink).insert(pixel_box(x, y - 4, x + 1, y + 4))
            cell.shapes(ink).insert(pixel_box(x + length - 1, y - 4, x + length, y + 4))
            text(text_layer, bar_label, x + length + GAP, y)
        else:
            names, label = item
            cell.shapes(layers[names[0]]).insert(pixel_box(x, y - SWATCH / 2, x + SWATCH, y + SWATCH / 2))
            text(text_layer, label, x + SWATCH + GAP, y)
    y += LINE

# PICTURE
# A text's origin is marked by a dot in its layer's frame colour, so the text
# layers take the colour of what lies under them and the glyphs take text-color.
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
colours.update({outline: 0x000000, ink: 0x000000, text_layer: 0xffffff,
                macro_text_layer: CLASS_COLOURS["macro"]})
for layer in list(layers.values()) + [outline, ink, text_layer, macro_text_layer]:
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.fill_color = colours[layer]
    props.frame_color = colours[layer]
    props.dither_pattern = 1 if layer == outline else 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
target = pya.DBox(left, top_edge - height * scale, left + width * scale, top_edge)
view.save_image_with_options(png, width, height, 0, 1, 1.0, target, False)
