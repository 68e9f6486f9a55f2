#!/bin/sh
# Hand-off constraints against the source constraints

# Usage: scripts/handoff_sdc_compare.sh MODE [CORNER [HANDOFF_SDC]]
set -u
cd "$(dirname "$0")/.."

mode=${1:?mode, func or shift}
corner=${2:-slow}
handoff=${TBN_HANDOFF:-build/flow/handoff}
candidate=${3:-$handoff/tbn_top_$mode.sdc}
source_sdc=constraints/tbn_$mode.sdc
work=${TBN_COMPARE_WORK:-build/flow/handoff_work/compare_${mode}_$corner}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-4}
mkdir -p "$work"
for file in "$source_sdc" "$candidate" "$handoff/tbn_top.v" "$handoff/tbn_top_$corner.spef"; do
    [ -f "$file" ] || { echo "handoff_sdc_compare: FAIL $mode $corner, $file not found"; exit 1; }
done

# Time one constraint file in a fresh session and print its worst slack
slack() {
    label=$1
    constraints=$2
    log=$work/$label.log
    echo "handoff_sdc_compare: timing $constraints" >&2
    TBN_SDC="$constraints" TBN_CORNER="$corner" TBN_HANDOFF="$handoff" \
        "$openroad" -no_init -threads "$threads" -exit scripts/handoff_sdc_slack.tcl > "$log" 2>&1
    status=$?
    figures=$(grep "^handoff_sdc_slack: .* setup .* hold " "$log" | awk '{ print $3, $5, $7 }')
    if [ $status -ne 0 ] || [ "$(echo "$figures" | grep -c .)" -ne 3 ]; then
        echo "handoff_sdc_compare: FAIL $mode $corner, no slack from $constraints (status $status), see $log" >&2
        return 1
    fi
    echo "$figures"
}

source_slack=$(slack source "$source_sdc") || exit 1
handoff_slack=$(slack handoff "$candidate") || exit 1

# The hand-off constraints must read without a warning or an error
messages=$(sed -n '/^handoff_sdc_slack: reading/,/^handoff_sdc_slack: read /p' "$work/handoff.log" | grep -E "WARNING|ERROR|Error")
if [ -n "$messages" ]; then
    echo "$messages" | head -n 5
    echo "handoff_sdc_compare: FAIL $mode $corner, $candidate does not read cleanly"
    exit 1
fi
echo "handoff_sdc_compare: $candidate read without a warning"

# Compare the block's worst setup and hold slack, in ps. The port paths are shown too, but not
# judged: the source picks its reference pins at this corner alone and the hand-off at every
# corner, and two pins near the mean can differ in late or early arrival by a picosecond or two.
echo "$source_slack" > "$work/source.slack"
echo "$handoff_slack" > "$work/handoff.slack"
paste -d ' ' "$work/source.slack" "$work/handoff.slack" | awk -v mode="$mode" -v corner="$corner" '
    function differs(a, b) { return a != b && (a == "none" || b == "none" || a - b > 1 || b - a > 1) }
    {
        printf "handoff_sdc_compare: %s %s %s setup source %s hand-off %s, hold source %s hand-off %s%s\n", mode, corner, $1, $2, $5, $3, $6, $1 == "block" ? "" : " (not judged)"
        if ($1 != $4) { bad = bad " " $1 " against " $4 }
        if ($1 == "block" && (differs($2, $5) || differs($3, $6))) { bad = bad " block" }
    }
    END {
        if (NR != 3 || bad != "") {
            printf "handoff_sdc_compare: FAIL %s %s, slack differs by more than 1 ps:%s\n", mode, corner, bad
            exit 1
        }
        printf "handoff_sdc_compare: PASS %s %s, worst setup and hold slack within 1 ps\n", mode, corner
    }'
