#!/bin/sh
# Negative runs of the scan shift simulation

set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/scan/placed.v}
build=build/scan/negative
rm -rf "$build"
mkdir -p "$build"
[ -f "$netlist" ] || { echo "negative: FAIL, netlist $netlist not found"; exit 1; }
cases=0
caught=0

# Run tests/scan/run.sh and expect a non-zero status with the given last line
expect_failure() {
    label=$1
    expected=$2
    shift 2
    cases=$((cases + 1))
    echo "negative: $label"
    SCAN_BUILD=$build/run "$@" > "$build/$label.log" 2>&1
    status=$?
    last=$(tail -n 1 "$build/$label.log")
    echo "  status $status, last line: $last"
    if [ $status -ne 0 ] && [ "$last" = "$expected" ]; then
        caught=$((caught + 1))
    else
        echo "  NOT CAUGHT, expected a non-zero status and: $expected"
    fi
}

# Print the line number of one pin of an instance in the netlist
pin_line() {
    awk -v name="$1" -v pin=".$2(" '
        !found && ($2 == "\\" name || $2 == name) { found = 1 }
        found && index($0, pin) { print NR; exit }
        found && /\);$/ { exit }' "$netlist"
}

# Escape a net for the replacement side of a sed command
escape() {
    printf '%s' "$1" | sed 's/[\\&|]/\\&/g'
}

# missing and empty netlists
expect_failure no_argument "scan_shift: FAIL, usage: tests/scan/run.sh NETLIST" tests/scan/run.sh
expect_failure missing_file "scan_shift: FAIL, netlist $build/missing.v not found" tests/scan/run.sh "$build/missing.v"
: > "$build/empty.v"
expect_failure empty_file "scan_shift: FAIL, the netlist could not be traced" tests/scan/run.sh "$build/empty.v"

# find the flops to damage in the chain order of the good netlist
echo "negative: tracing $netlist"
mkdir -p "$build/good"
python3 tests/scan/trace_chains.py "$netlist" "$build/good" > "$build/good.log" 2>&1
flop() {
    awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position { print $3 }' "$build/good/flops.txt"
}
cut=$(flop 5 500)
skipped=$(flop 9 300)
after=$(flop 9 301)
held=$(flop 12 700)
for name in "$cut" "$skipped" "$after" "$held"; do
    [ -n "$name" ] || { echo "negative: FAIL, the good netlist has no flops at the chosen positions"; exit 1; }
done

# Tie an SI pin of chain 5 low, let chain 9 skip one flop, and tie an SE pin of chain 12 low. The trace
# finds the first two, and only the simulation finds the third.
cut_line=$(pin_line "$cut" SI)
skipped_line=$(pin_line "$skipped" SI)
after_line=$(pin_line "$after" SI)
held_line=$(pin_line "$held" SE)
skipped_net=$(sed -n "${skipped_line}p" "$netlist" | sed 's/.*\.SI(\([^)]*\)).*/\1/')
echo "negative: SI of $cut tied low, line $cut_line"
echo "negative: SI of $after moved to the SI net of $skipped, line $after_line"
echo "negative: SE of $held tied low, line $held_line"
sed -e "${cut_line}s|\.SI([^)]*)|.SI(1'b0)|" \
    -e "${after_line}s|\.SI([^)]*)|.SI($(escape "$skipped_net"))|" \
    -e "${held_line}s|\.SE([^)]*)|.SE(1'b0)|" "$netlist" > "$build/damaged.v"
changed=$(diff "$netlist" "$build/damaged.v" | grep -c '^>')
[ "$changed" -eq 3 ] || { echo "negative: FAIL, $changed lines changed instead of 3"; exit 1; }

expect_failure damaged_chains "scan_shift: FAIL, chains 5 9 12 fail" tests/scan/run.sh "$build/damaged.v"
grep -e 'broken' -e '^chain  *\(5\|9\|12\) ' "$build/damaged_chains.log" | sed 's/^/  /'

if [ $caught -ne $cases ]; then
    echo "negative: FAIL, $((cases - caught)) of $cases bad inputs not caught"
    exit 1
fi
echo "negative: $caught of $cases bad inputs caught"
