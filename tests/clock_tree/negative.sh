#!/bin/sh
# Negative runs of the clock tree check

set -u
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final/tbn_final.odb}
parasitics=${2:-build/flow/route_shift.spef}
work=build/clock_tree/negative
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
for file in "$database" "$parasitics" constraints/tbn_func.sdc; do
    [ -f "$file" ] || { echo "negative: FAIL, $file not found"; exit 1; }
done
cases=0
caught=0

# Run the check with the given settings and expect a non-zero status and a FAIL line that
# contains the given text
expect_failure() {
    label=$1
    expected=$2
    shift 2
    cases=$((cases + 1))
    echo "negative: $label"
    env TBN_BUILD="$work/$label" TBN_CHECK_DB="$database" "$@" \
        "$openroad" -no_init -threads "$threads" -exit scripts/clock_tree_check.tcl > "$work/$label.log" 2>&1
    status=$?
    line=$(grep "^clock_tree_check: FAIL" "$work/$label.log" | grep -F -e "$expected" | head -n 1)
    echo "  status $status, ${line:-no FAIL line with: $expected}"
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        caught=$((caught + 1))
    else
        echo "  NOT CAUGHT, expected a non-zero status and a FAIL line with: $expected"
    fi
}

# Write the bad constraint files: one without the clock-path limit, one with a limit of 20 ps
grep -v -- "-clock_path" constraints/tbn_func.sdc > "$work/no_limit.sdc"
sed 's/set_max_transition -clock_path [0-9.]*/set_max_transition -clock_path 20/' constraints/tbn_func.sdc > "$work/low_limit.sdc"
grep -q -- "-clock_path" "$work/no_limit.sdc" && { echo "negative: FAIL, the limit is still in no_limit.sdc"; exit 1; }
grep -q -- "-clock_path 20 " "$work/low_limit.sdc" || { echo "negative: FAIL, low_limit.sdc has no 20 ps limit"; exit 1; }
: > "$work/empty.spef"
mkdir -p "$work/no_platform"

# Corner, mode and parasitics that cannot be read
expect_failure unknown_corner "corner 'worst'" TBN_SPEF="$parasitics" TBN_CORNER=worst
expect_failure no_liberty "no Liberty for the slow corner" TBN_SPEF="$parasitics" TBN_PLATFORM="$work/no_platform"
expect_failure unknown_mode "mode 'capture'" TBN_SPEF="$parasitics" TBN_MODE=capture
expect_failure missing_constraints "$work/missing.sdc is missing" TBN_SPEF="$parasitics" TBN_SDC="$work/missing.sdc"
expect_failure missing_parasitics "parasitics $work/missing.spef are missing" TBN_SPEF="$work/missing.spef"
expect_failure empty_parasitics "parasitics" TBN_SPEF="$work/empty.spef"

# Constraints without the limit, and with a limit under the measured slew. These use placement
# parasitics, since only the limit is under test.
expect_failure no_limit "the constraints set no clock-path transition limit" TBN_SPEF=placement TBN_SDC="$work/no_limit.sdc"
expect_failure low_limit "limit 20.0 ps" TBN_SPEF=placement TBN_SDC="$work/low_limit.sdc"

if [ $caught -ne $cases ]; then
    echo "negative: FAIL, $((cases - caught)) of $cases bad inputs not caught"
    exit 1
fi
echo "negative: $caught of $cases bad inputs caught"
