"""Layout picture"""

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs="A B" -rd out=FILE.png [-rd width=900] [-rd routed=1]

import os

import klayout.db as db
import klayout.lay as lay

def_file = globals()["def"]
lef_files = [os.path.abspath(name) for name in lefs.split()]
picture = out
pixels = int(globals().get("width", 900))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_obstructions = True
print(f"layout_picture: reading {def_file}", flush=True)

view = lay.LayoutView()
index = view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Die, cell pins, blockages, supply straps and pins, each drawn over the one before
styles = {
    "OUTLINE": (0xffffff, 0),
    "M1": (0xc8c8c8, 0),
    "PLACEMENT_BLK": (0x909090, 2),
    "M4": (0xc9962b, 0),
    "M6": (0x2f6db5, 0),
    "M7": (0xb53f3f, 0),
    "M5.PIN": (0x1a8a3a, 0),
    "M6.PIN": (0x000000, 0),
}

# Signal wires of a routed design under the supply straps
if globals().get("routed", "0") == "1":
    wires = {"M2": (0x9fc5e8, 0), "M3": (0xb6d7a8, 0), "M5": (0xd5a6bd, 0)}
    styles = {**{name: styles[name] for name in ("OUTLINE", "M1")}, **wires,
              **{name: style for name, style in styles.items() if name not in ("OUTLINE", "M1")}}
    styles["M6.PIN"] = styles["M6"]
sources = {}
layers = view.begin_layers()
while not layers.at_end():
    sources[layers.current().source.split()[0]] = layers.current().source
    layers.next()
view.clear_layers()
for name, (color, dither) in styles.items():
    if name not in sources:
        continue
    props = lay.LayerPropertiesNode()
    props.source = sources[name]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    props.transparent = name in ("M2", "M3", "M4", "M5", "M6", "M7")
    props.width = 0
    view.insert_layer(view.end_layers(), props)

box = view.cellview(index).cell.dbbox()
view.zoom_box(box.enlarged(1, 1))
height = int(pixels * (box.height() + 2) / (box.width() + 2))
view.save_image(picture, pixels, height)
print(f"layout_picture: wrote {picture} ({pixels} by {height})", flush=True)
