#!/bin/sh
# Negative runs of the clock gating check

set -u
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final/tbn_final.odb}
listed=tests/clock_gating/free_running.txt
work=build/clock_gating/negative
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"
for file in "$database" "$listed"; do
    [ -f "$file" ] || { echo "negative: FAIL, $file not found"; exit 1; }
done
cases=0
caught=0

# Run the check with a list and expect a non-zero status and a FAIL line that contains the given text
expect_failure() {
    label=$1
    expected=$2
    list=$3
    cases=$((cases + 1))
    echo "negative: $label"
    TBN_DB="$database" TBN_FREE_RUNNING="$list" "$openroad" -no_init -threads 2 -exit scripts/clock_gating.tcl \
        > "$work/$label.log" 2>&1
    status=$?
    line=$(grep "^clock_gating: FAIL.*$expected" "$work/$label.log" | head -1)
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        caught=$((caught + 1))
        echo "  caught: $line"
    else
        echo "  MISSED, status $status, see $work/$label.log"
    fi
}

# Leave out the first listed group
awk 'BEGIN { dropped = 0 } /^[^#[:space:]]/ && !dropped { dropped = 1; next } { print }' "$listed" > "$work/dropped.txt"
expect_failure dropped "which is not listed" "$work/dropped.txt"

# Lower the count of the first listed group by one
awk 'BEGIN { done = 0 } /^[^#[:space:]]/ && !done { $2 = $2 - 1; done = 1 } { print }' "$listed" > "$work/lowered.txt"
expect_failure lowered "over the listed" "$work/lowered.txt"

# Give a line without a count
printf 'u_*/stage 12x reason\n' > "$work/unparsed.txt"
expect_failure unparsed "is not 'pattern count reason'" "$work/unparsed.txt"

# Name a list that does not exist
expect_failure missing "is missing" "$work/missing.txt"

if [ $caught -ne $cases ]; then
    echo "negative: FAIL, $caught of $cases bad lists caught"
    exit 1
fi
echo "negative: $caught of $cases bad lists caught"
