"""GDS layer check"""

# Run as: $PYTHON_EXE scripts/gds_layers.py GDS [TOP]

import os
import sys

# Layer numbers from the kit's KLayout layer properties (asap7.lyp, entries V7 drawing to V9 PIN)
# and from the input layers of its DRC deck (asap7.lydrc), the only place that gives Pad (96/0).
# The block is closed on M7, so every datatype of these layers is refused.
FORBIDDEN = {
    75: "V7",
    80: "M8",
    85: "V8",
    90: "M9",
    95: "V9",
    96: "Pad",
}

# routing layers and vias at or below M7, drawing datatype
ROUTING = [
    ("V0", 18), ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35),
    ("M4", 40), ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70),
]

# Every other layer/datatype below M7 in the same layer properties, plus V0 label (29/0) from the
# layer map of the kit's technology file (asap7.lyt). Datatypes are 0 drawing, 2 label, 3 net,
# 4 blockage, 251 pin.
KNOWN = {
    (1, 0), (1, 251), (2, 0), (3, 251), (7, 0), (7, 2), (7, 3), (7, 251), (8, 0), (10, 0),
    (11, 0), (12, 0), (13, 0), (16, 0), (16, 2), (16, 3), (16, 4), (16, 251), (17, 0), (17, 2),
    (17, 3), (17, 4), (17, 251), (18, 0), (18, 4), (18, 251), (29, 0), (88, 0), (88, 4), (97, 0),
    (98, 0), (99, 0), (100, 0), (101, 0), (110, 0), (235, 0), (235, 5),
}
for name, number in ROUTING:
    datatypes = (0, 4, 251) if name.startswith("V") else (0, 2, 3, 4, 251)
    KNOWN.update((number, datatype) for datatype in datatypes)


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: gds_layers.py GDS [TOP]")
path = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) == 3 else "tbn_top"

try:
    import klayout.db as db
except ImportError as error:
    fail(f"no klayout module in {sys.executable} ({error})")

# read the file
if not os.path.isfile(path):
    fail(f"{path} does not exist")
print(f"gds_layers: reading {path}")
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"{path} is not readable as GDS ({str(error).splitlines()[0]})")
top = layout.cell(top_name)
if top is None:
    tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
    fail(f"{path} has no cell {top_name} (top cells: {tops})")
print(f"gds_layers: {layout.cells()} cells, top {top_name}, dbu {layout.dbu} um")

# count placements of each cell under the top
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if count == 0:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * instance.size()

# sort layers with shapes in any cell
forbidden = []
unknown = []
flat = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    local = 0
    total = 0
    for cell in layout.each_cell():
        size = cell.shapes(layer_index).size()
        local += size
        total += size * placements.get(cell.cell_index(), 0)
    if local == 0:
        continue
    flat[key] = total
    if info.layer in FORBIDDEN:
        forbidden.append((f"{FORBIDDEN[info.layer]} {key[0]}/{key[1]}", local, total))
    elif key not in KNOWN:
        unknown.append((f"{key[0]}/{key[1]}", local, total))

# report routing counts
counts = []
for name, number in ROUTING:
    counts.append(f"{name}={flat.get((number, 0), 0)}")
    print(f"gds_layers: {name:3} {number:3}/0 {flat.get((number, 0), 0):12} shapes flat")

# judge
problems = []
for layer, local, total in forbidden:
    print(f"gds_layers: layer above M7 {layer}, {local} shapes in cells, {total} flat")
    problems.append(f"{layer} above M7")
for layer, local, total in unknown:
    print(f"gds_layers: unknown layer {layer}, {local} shapes in cells, {total} flat")
    problems.append(f"unknown layer {layer}")
if flat.get((19, 0), 0) == 0:
    problems.append(f"no M1 shape under {top_name}")
if problems:
    fail(", ".join(problems))
print(f"gds_layers: PASS no shape above M7, {' '.join(counts)}")
