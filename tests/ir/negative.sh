#!/bin/sh
# Negative runs of the IR check

set -u
cd "$(dirname "$0")/../.."

# A finished run's folder, whose simulation and cell power are reused
work=${1:-build/flow/ir_check}
database=${IR_DATABASE:-build/flow/final/tbn_final.odb}
build=build/ir/negative
rm -rf "$build"
mkdir -p "$build"
for file in "$database" "$work/power.tsv" "$work/workload.saif" "$work/sim/obj/ir_bench" signoff/tbn.limits.toml; do
    [ -f "$file" ] || { echo "negative: FAIL, $file not found (run scripts/ir_check.tcl first)"; exit 1; }
done
cases=0
caught=0

# Run the check with the given settings and expect a non-zero status and the given line
expect_failure() {
    label=$1
    expected=$2
    shift 2
    cases=$((cases + 1))
    echo "negative: $label"
    env TBN_IR_DIR="$build/$label" "$@" openroad -no_init -threads 4 -exit scripts/ir_check.tcl > "$build/$label.log" 2>&1
    status=$?
    line=$(grep -F -m 1 "$expected" "$build/$label.log")
    echo "  status $status, $(grep '^ir_check: ' "$build/$label.log" | tail -n 1)"
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        caught=$((caught + 1))
    else
        echo "  NOT CAUGHT, expected a non-zero status and: $expected"
    fi
}

# Give a case the finished run's simulation and cell power, so that only the solve runs again.
# The binary is copied, not the sim folder linked: the check rebuilds a bench that is older than
# the checkout's testbench, in place and with the case's own dump path. Copy in the order in
# which the check compares the dates.
reuse() {
    mkdir -p "$build/$1/sim/obj"
    cp "$work/sim/obj/ir_bench" "$build/$1/sim/obj/ir_bench"
    cp "$work/workload.saif" "$work/power.log" "$build/$1/"
    if [ $# -gt 1 ]; then
        grep -v -F "$2" "$work/power.tsv" > "$build/$1/power.tsv"
    else
        cp "$work/power.tsv" "$build/$1/power.tsv"
    fi
}

# Write a damaged copy of the database with the given Tcl lines
damage() {
    name=$1
    shift
    {
        echo "read_db $database"
        echo "set block [ord::get_db_block]"
        echo "set tech [ord::get_db_tech]"
        echo "set die [\$block getDieArea]"
        for line in "$@"; do echo "$line"; done
        echo "write_db $build/$name.odb"
    } > "$build/$name.tcl"
    openroad -no_init -threads 4 -exit "$build/$name.tcl" > "$build/$name.damage.log" 2>&1
    [ -f "$build/$name.odb" ] || { echo "negative: FAIL, could not write $build/$name.odb"; exit 1; }
}

# missing inputs and limits
expect_failure no_database "ir_check: FAIL no database at $build/missing.odb" TBN_CHECK_DB="$build/missing.odb"
grep -v '^fakeram_256x64 ' signoff/tbn.limits.toml > "$build/no_macro.toml"
expect_failure no_macro_figure "ir_check: FAIL $build/no_macro.toml gives no full-rate power for fakeram_256x64" \
    TBN_IR_LIMITS="$build/no_macro.toml"
grep -v '^ir_drop_pct' signoff/tbn.limits.toml > "$build/no_limit.toml"
expect_failure no_limit "ir_check: FAIL no ir_drop_pct" TBN_IR_LIMITS="$build/no_limit.toml"

# supply pins away from the M6 strap ends, and the east ends removed
echo "negative: writing damaged databases"
damage pin_on_m7 'set pin [odb::dbBPin_create [$block findBTerm VDD]]' \
    'odb::dbBox_create $pin [$tech findLayer M7] 139000 80000 139544 85500' '$pin setPlacementStatus FIRM'
damage pin_inside 'set pin [odb::dbBPin_create [$block findBTerm VSS]]' \
    'odb::dbBox_create $pin [$tech findLayer M6] 100000 2880 105500 3424' '$pin setPlacementStatus FIRM'
damage no_east_pins 'foreach pin [[$block findBTerm VDD] getBPins] {' \
    '    foreach box [$pin getBoxes] { if {[$box xMax] == [$die xMax]} { odb::dbBPin_destroy $pin; break } }' '}'
damage no_resistance '[$tech findLayer M5] setResistance 0'
damage no_m5 'foreach wire [[$block findNet VDD] getSWires] {' \
    '    foreach box [$wire getWires] { if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { odb::dbSBox_destroy $box } }' '}'
expect_failure pin_on_m7 "ir_check: FAIL VDD has a pin off M6 at (139.000 80.000)" TBN_CHECK_DB="$build/pin_on_m7.odb"
expect_failure pin_inside "ir_check: FAIL VSS has a pin away from the west and east edges at (100.000 2.880)" \
    TBN_CHECK_DB="$build/pin_inside.odb"
# The west count is the layout's own number of strap ends, so the expected line leaves it out
expect_failure no_east_pins "pins on the west edge and 0 on the east edge" \
    TBN_CHECK_DB="$build/no_east_pins.odb"
expect_failure no_resistance "ir_check: FAIL M5 has no resistance" TBN_CHECK_DB="$build/no_resistance.odb"

# cell power missing for a unit, and a grid cut between M6 and the rails
reuse short_power u_list_writer/
expect_failure short_power "instances have no power in $build/short_power/power.tsv" TBN_CHECK_DB="$database"
reuse no_m5
touch "$build/no_m5/power.tsv"
expect_failure no_m5 "ir_check: FAIL VDD: the solve stopped" TBN_CHECK_DB="$build/no_m5.odb"

# The good database must pass under a loose limit, so that a pass can be seen at all
sed 's/^ir_drop_pct = .*/ir_drop_pct = 10/' signoff/tbn.limits.toml > "$build/loose.toml"
reuse loose
echo "negative: loose_limit (good input)"
TBN_IR_DIR="$build/loose" TBN_IR_LIMITS="$build/loose.toml" TBN_CHECK_DB="$database" \
    openroad -no_init -threads 4 -exit scripts/ir_check.tcl > "$build/loose.log" 2>&1
status=$?
echo "  status $status, $(grep '^ir_check: ' "$build/loose.log" | tail -n 1)"
grep -E '^ir_check: (PASS|FAIL) V' "$build/loose.log" | sed 's/^/  /'
good=0
[ $status -eq 0 ] && grep -q '^ir_check: 2 passed, 0 failed' "$build/loose.log" && good=1

if [ $caught -ne $cases ] || [ $good -ne 1 ]; then
    echo "negative: FAIL, $((cases - caught)) of $cases bad inputs not caught, good input passed: $good"
    exit 1
fi
echo "negative: $caught of $cases bad inputs caught, and the good input passes at a 10% limit"
