"""README layout picture"""

# Run as: klayout -zz -r scripts/readme_picture.py -rd def=FILE -rd lefs="A B" -rd out=FILE.png [-rd width=900]

import os
import re
import time

import klayout.db as db
import klayout.lay as lay

def_file = globals()["def"]
picture = out
pixels = int(globals().get("width", 900))
started = time.time()

# Read placement and pins only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = 1
for kind in ("routing", "special_routing", "via_geometry", "obstructions", "blockages", "fills", "lef_pins"):
    setattr(config, "produce_" + kind, False)
design = db.Layout()
print(f"readme_picture: reading {def_file}", flush=True)
design.read(def_file, options)
top = design.top_cell()
die = top.dbbox_per_layer(design.find_layer(db.LayerInfo("OUTLINE")))

# Sort instances into macros and the standard cells of each unit (u_ at the top of the
# hierarchy). Every other name is a buffer that the flow inserted for hold, repair or
# the clock tree, whose name may carry a net's hierarchy (clkbuf_0_u_binner/...).
macros = []
cells = {}
for instance in top.each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if name is None or re.match(r"FILLER|TAPCELL|DECAP", master):
        continue
    if master.startswith("fake"):
        macros.append((name, instance.dbbox()))
    else:
        hierarchy = re.match(r"(u_\w+)/", name)
        unit = hierarchy.group(1) if hierarchy else ""
        cells.setdefault(unit, []).append(instance.dbbox())
print(f"readme_picture: {len(macros)} macros, {sum(map(len, cells.values()))} cells "
      f"in {len(cells)} groups, {time.time() - started:.0f} s", flush=True)

# Collect the signal pins from their labels
pins = []
for layer in design.layer_indexes():
    if design.get_info(layer).name.endswith(".LABEL"):
        for shape in top.shapes(layer).each():
            if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
                pins.append((shape.text_string, shape.text_dpos))
pin_groups = [("vertex port", r"vtx_"), ("primitive port", r"prim_"), ("list-write port", r"lw_"),
              ("AHB and interrupt", r"ahb_|irq$"), ("scan", r"scan_"), ("clocks", r"_clk$"), ("resets", r"_rst_n$")]
if not macros or not cells:
    raise RuntimeError("readme_picture: no macros or no cells found")

# Lay out the picture in microns, with text sized in pixels so that it reads the same at any width
picture_layout = db.Layout()
picture_layout.dbu = 0.001
canvas = picture_layout.create_cell("picture")
margin = 16
scale = die.width() / (pixels - 2 * margin)
size = 11 * scale
font = db.TextGenerator.default_generator()
styles = []


def layer(fill, frame=None, hollow=False, width=1):
    index = picture_layout.layer(len(styles), 0)
    styles.append((index, fill, fill if frame is None else frame, hollow, width))
    return index


def draw(index, shape):
    canvas.shapes(index).insert(shape)


# Measure text in KLayout's own font, whose capitals are 0.7 um tall on a 0.6 um pitch
def text_length(text, height):
    return (0.6 * len(text) - 0.1) * height / 0.7


# Draw text with its left end, centre or right end at x and its middle at y
def write(index, text, x, y, height=None, align="center", rotate=False):
    height = height or size
    length = text_length(text, height)
    region = font.text(text, picture_layout.dbu, height / 0.7)
    start = {"left": 0, "center": -length / 2, "right": -length}[align]
    shift = db.DCplxTrans(1, 90 if rotate else 0, False, x, y) * db.DCplxTrans(start, -height / 2)
    canvas.shapes(index).insert(region.transformed(shift.to_itrans(picture_layout.dbu)))


# Shade the cells of each unit, taking the palette in order of unit size, and the flow's buffers in grey
palette = [0x4e79a7, 0xf28e2b, 0xe15759, 0x59a14f, 0xb07aa1, 0xedc948, 0x17becf, 0x9c755f, 0xff9da7,
           0xbcbd22, 0x393b79, 0x7b4173]
units = sorted((unit for unit in cells if unit), key=lambda unit: -len(cells[unit]))
colours = {unit: palette[number % len(palette)] for number, unit in enumerate(units)}
colours[""] = 0xb0b0b0
shading = {unit: layer(colours[unit]) for unit in [""] + units if unit in cells}
for unit, boxes in cells.items():
    for box in boxes:
        draw(shading[unit], box)

# Outline the die and label the macros
die_layer = layer(0x000000, hollow=True, width=2)
draw(die_layer, die)
macro_layer = layer(0xf4f4f4, 0x303030, width=2)
ink = layer(0x000000)
macro_words = {"u_vertex_buffer": "vertex buffer", "u_binner": "table", "u_reorder": "reorder"}
for name, box in sorted(macros):
    draw(macro_layer, box)
    unit = name.split("/")[0]
    words = macro_words.get(unit, unit[2:].replace("_", " "))
    text = words + " " + ".".join(re.findall(r"\[(\d+)\]", name))
    tall = box.height() > box.width()
    room = (box.height() if tall else box.width()) * 0.9
    across = (box.width() if tall else box.height()) * 0.7
    height = min(size, across, room / text_length(text, 1))
    write(ink, text, box.center().x, box.center().y, height, rotate=tall)


# Place the labels of one edge in a row without overlap, each run of touching labels
# centred on the pin groups that it names
def spread(labels, gap):
    runs = []
    for label in labels:
        runs.append([label])
        while True:
            run = runs[-1]
            offset = 0
            wanted = []
            for member in run:
                wanted.append((member["left"] + member["right"] - member["width"]) / 2 - offset)
                offset += member["width"] + gap
            start = min(max(sum(wanted) / len(wanted), die.left), die.right - offset + gap)
            for member in run:
                member["start"] = start
                start += member["width"] + gap
            if len(runs) < 2 or runs[-2][-1]["start"] + runs[-2][-1]["width"] + gap <= run[0]["start"]:
                break
            runs[-2:] = [runs[-2] + run]


# Mark each pin group with a bar just outside the die edge. Groups whose pins interleave
# (the clocks and the resets) share one label.
bar = 0.6 * size
pin_layer = layer(0xf0c040, 0x000000)
bottom = die.bottom
missing = {title for title, _ in pin_groups}
for edge in ("north", "south"):
    groups = []
    for title, pattern in pin_groups:
        found = sorted((point.x, name) for name, point in pins
                       if re.search(pattern, name) and (point.y > die.center().y) == (edge == "north"))
        if not found:
            continue
        missing.discard(title)
        left, right = found[0][0], found[-1][0]
        if len(found) <= 2:
            detail = ", ".join(name for _, name in found)
        elif edge == "north":
            detail = f"{len(found)} pins, {left:.1f} to {right:.1f} um"
        else:
            detail = f"{len(found)} pins"
        groups.append({"left": left, "right": right, "lines": [(title, size), (detail, 0.85 * size)]})
    labels = []
    for group in sorted(groups, key=lambda group: group["left"]):
        if labels and group["left"] <= labels[-1]["right"]:
            labels[-1]["right"] = max(labels[-1]["right"], group["right"])
            labels[-1]["lines"] += group["lines"]
        else:
            labels.append(group)
    for label in labels:
        label["width"] = max(text_length(text, height) for text, height in label["lines"])
    spread(labels, 2 * size)

    sign = 1 if edge == "north" else -1
    base = die.top if edge == "north" else die.bottom
    for label in labels:
        left, right = label["left"], max(label["right"], label["left"] + 0.5)
        draw(pin_layer, db.DBox(left - 0.25, base, right + 0.25, base + sign * bar))
        middle = label["start"] + label["width"] / 2
        y = base + sign * (bar + 1.2 * size)
        draw(ink, db.DPath([db.DPoint((left + right) / 2, base + sign * bar), db.DPoint(middle, y)],
                           0.12 * size).polygon())
        y += sign * 0.3 * size
        for text, height in reversed(label["lines"]) if edge == "north" else label["lines"]:
            write(ink, text, middle, y + sign * 0.8 * height, height)
            y += sign * 1.6 * height
        bottom = min(bottom, y)
if missing:
    raise RuntimeError(f"readme_picture: no pins found for {', '.join(sorted(missing))}")

# Add the legend under the south labels, wrapped at the die width
y = bottom - 1.6 * size
x = die.left
entries = [(shading[unit], f"{unit[2:].replace('_', ' ')} ({len(cells[unit]):,})") for unit in units]
entries.append((shading[""], f"buffers added by the flow ({len(cells.get('', [])):,})"))
entries.append((macro_layer, "macro, table b.m is tile-table bank b, macro m"))
for swatch, text in entries:
    width = 3.5 * size + text_length(text, size)
    if x + width > die.right:
        x, y = die.left, y - 1.8 * size
    draw(swatch, db.DBox(x, y - size / 2, x + 1.3 * size, y + size / 2))
    write(ink, text, x + 1.8 * size, y, align="left")
    x += width
total = sum(map(len, cells.values()))
write(ink, f"tbn_top, {die.width():.3f} by {die.height():.3f} um, {total:,} placed cells, {len(macros)} macros",
      die.left, y - 1.8 * size, align="left")

# Render
view = lay.LayoutView()
index = view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for number, fill, frame, hollow, width in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{picture_layout.get_info(number).layer}/0@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)
extent = canvas.dbbox().enlarged(margin * scale, margin * scale)
height = int(pixels * extent.height() / extent.width())
view.save_image_with_options(picture, pixels, height, 0, 3, 0, extent, False)
print(f"readme_picture: wrote {picture} ({pixels} by {height}) in {time.time() - started:.0f} s", flush=True)
