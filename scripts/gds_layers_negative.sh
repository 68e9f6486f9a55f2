#!/bin/sh
# GDS layer check on good and bad inputs

set -u
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
work=build/checks/gds
mkdir -p "$work"
rm -f "$work"/*.gds "$work"/*.log

# build the inputs
echo "writing test layouts to $work"
"$python" - "$work" "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds" <<'BUILD' || exit 1
import sys

import klayout.db as db

work, cell_library = sys.argv[1], sys.argv[2]


def box(cell, layout, layer, datatype, left, bottom, right, top):
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(left, bottom, right, top))


def good_layout(top_name="tbn_top"):
    layout = db.Layout()
    layout.dbu = 0.00025
    layout.read(cell_library)
    top = layout.create_cell(top_name)

    # a row of inverters from the kit
    inverter = layout.cell("INVx1_ASAP7_75t_R")
    array = db.DCellInstArray(inverter.cell_index(), db.DTrans(), db.DVector(0.324, 0), db.DVector(0, 0.27), 8, 2)
    top.insert(array)

    # one strap and one via on every layer up to M7
    layers = [(19, 21), (20, 25), (30, 35), (40, 45), (50, 55), (60, 65), (70, None)]
    for step, (metal, via) in enumerate(layers):
        box(top, layout, metal, 0, 0, 1 + step, 3, 1.1 + step)
        if via is not None:
            box(top, layout, via, 0, 0.1, 1 + step, 0.2, 1.1 + step)
    box(top, layout, 100, 0, 0, 0, 3, 8)
    top.shapes(layout.layer(70, 2)).insert(db.DText("gpu_clk", db.DTrans(db.DVector(1, 7))))

    # keep only the cells under the top, as a merged GDS does
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()
    return layout, top


layout, top = good_layout()
layout.write(f"{work}/good.gds")

layout, top = good_layout()
box(top, layout, 80, 0, 0, 9, 3, 9.2)
layout.write(f"{work}/m8.gds")

layout, top = good_layout()
inverter = layout.cell("INVx1_ASAP7_75t_R")
box(inverter, layout, 75, 0, 0.1, 0.1, 0.118, 0.118)
layout.write(f"{work}/v7_in_cell.gds")

layout, top = good_layout()
box(top, layout, 96, 0, 0, 9, 3, 12)
layout.write(f"{work}/pad.gds")

layout, top = good_layout()
box(top, layout, 42, 7, 0, 9, 3, 9.2)
layout.write(f"{work}/unknown.gds")

layout, top = good_layout("tbn_core")
layout.write(f"{work}/other_top.gds")

layout = db.Layout()
top = layout.create_cell("tbn_top")
box(top, layout, 20, 0, 0, 0, 3, 0.1)
layout.write(f"{work}/no_m1.gds")
BUILD
printf 'not a GDS stream\n' > "$work/garbage.gds"

failures=0

# expect a pass or a fail from one input
expect() {
    wanted=$1
    input=$2
    "$python" scripts/gds_layers.py "$input" > "$work/$(basename "$input" .gds).log" 2>&1
    code=$?
    verdict=$(grep '^gds_layers: \(PASS\|FAIL\)' "$work/$(basename "$input" .gds).log" | tail -n 1)
    if { [ "$wanted" = pass ] && [ $code -eq 0 ] && [ "${verdict#gds_layers: PASS}" != "$verdict" ]; } ||
       { [ "$wanted" = fail ] && [ $code -ne 0 ] && [ "${verdict#gds_layers: FAIL}" != "$verdict" ]; }; then
        echo "ok    $wanted $input: $verdict"
    else
        echo "WRONG expected $wanted $input (exit $code): $verdict"
        failures=$((failures + 1))
    fi
}

expect pass "$work/good.gds"
expect fail "$work/m8.gds"
expect fail "$work/v7_in_cell.gds"
expect fail "$work/pad.gds"
expect fail "$work/unknown.gds"
expect fail "$work/other_top.gds"
expect fail "$work/no_m1.gds"
expect fail "$work/garbage.gds"
expect fail "$work/missing.gds"

if [ $failures -ne 0 ]; then
    echo "gds_layers_negative: FAIL $failures of 9 inputs judged wrongly"
    exit 1
fi
echo "gds_layers_negative: PASS 9 of 9 inputs judged as expected"
