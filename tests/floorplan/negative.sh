#!/bin/sh
# Negative runs of the hand-off abstract check

set -u
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final/tbn_final.odb}
abstract=${2:-build/flow/handoff/tbn_top.lef}
work=build/floorplan/negative
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
for file in "$database" "$abstract"; do
    [ -f "$file" ] || { echo "negative: FAIL, $file not found"; exit 1; }
done
cases=0
wrong=0

# Run the floorplan check on the final database and one abstract, and expect either a pass
# with the named verdict among the PASS lines, or a non-zero status with it among the FAIL lines
expect() {
    wanted=$1
    label=$2
    lef=$3
    verdict=$4
    cases=$((cases + 1))
    echo "negative: $label, expect $wanted of $verdict"
    TBN_FINAL=1 TBN_CHECK_DB="$database" TBN_CHECK_LEF="$lef" \
        "$openroad" -no_init -threads "$threads" -exit scripts/check_floorplan.tcl > "$work/$label.log" 2>&1
    status=$?
    failures=$(grep -c "^check_floorplan: FAIL" "$work/$label.log")
    if [ "$wanted" = pass ]; then
        line=$(grep "^check_floorplan: PASS $verdict:" "$work/$label.log")
        ok=$([ $status -eq 0 ] && [ "$failures" -eq 0 ] && [ -n "$line" ] && echo 1)
    else
        line=$(grep "^check_floorplan: FAIL $verdict:" "$work/$label.log")
        ok=$([ $status -ne 0 ] && [ -n "$line" ] && echo 1)
    fi
    echo "  status $status, $failures FAIL lines, ${line:-no $verdict line}"
    if [ -z "$ok" ]; then
        wrong=$((wrong + 1))
        echo "  WRONG, expected a $wanted of $verdict, see $work/$label.log"
    fi
}

# Move one pin's shape in a copy of the abstract: swap two pins' shapes, or shift one in y
python3 - "$abstract" "$work" <<'EDIT' || { echo "negative: FAIL, the bad abstracts could not be written"; exit 1; }
import re
import sys

source, work = sys.argv[1:]
text = open(source).read()


def pin_block(text, name):
    return re.search(r"\n  PIN " + re.escape(name) + r"\n.*?\n  END " + re.escape(name) + r"\n", text, re.S)


def rect_of(text, name):
    rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin_block(text, name).group(0))
    if len(rects) != 1:
        sys.exit(f"{name} has {len(rects)} shapes")
    return list(rects[0])


def move(text, name, rect):
    block = pin_block(text, name)
    moved = re.sub(r"RECT\s+[-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+ ;", "RECT  " + " ".join(rect) + " ;", block.group(0))
    return text[:block.start()] + moved + text[block.end():]


# Swap the first two bits of vtx_pos, both on the north edge
low, high = rect_of(text, "vtx_pos[0]"), rect_of(text, "vtx_pos[1]")
open(f"{work}/swapped.lef", "w").write(move(move(text, "vtx_pos[0]", high), "vtx_pos[1]", low))
print(f"negative: swapped.lef has vtx_pos[0] at x {high[0]} and vtx_pos[1] at x {low[0]}")

# Lower lw_valid by 2 um, off the north edge
rect = rect_of(text, "lw_valid")
lowered = [rect[0], f"{float(rect[1]) - 2:g}", rect[2], f"{float(rect[3]) - 2:g}"]
open(f"{work}/off_edge.lef", "w").write(move(text, "lw_valid", lowered))
print(f"negative: off_edge.lef has lw_valid from y {lowered[1]} to {lowered[3]}, not {rect[1]} to {rect[3]}")
EDIT

# Show that each copy differs from the abstract in exactly two or one lines
for pair in swapped:2 off_edge:1; do
    label=${pair%:*}
    lines=$(diff "$abstract" "$work/$label.lef" | grep -c '^>')
    [ "$lines" -eq "${pair#*:}" ] || { echo "negative: FAIL, $label.lef differs in $lines lines, not ${pair#*:}"; exit 1; }
done

expect pass unchanged "$abstract" lef_north_order
expect fail swapped "$work/swapped.lef" lef_north_order
expect fail off_edge "$work/off_edge.lef" lef_north_pins
expect fail missing "$work/missing.lef" lef_read
printf 'VERSION 5.8 ;\nMACRO tbn_top\n  CLASS BLOCK ;\n  SIZE 279.72 BY\n' > "$work/garbage.lef"
expect fail garbage "$work/garbage.lef" lef_read

if [ $wrong -ne 0 ]; then
    echo "negative: FAIL, $wrong of $cases abstracts judged wrongly"
    exit 1
fi
echo "negative: $cases of $cases abstracts judged as expected"
