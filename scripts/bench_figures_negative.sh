#!/bin/sh
# Bench figures check on real and damaged logs

set -u
cd "$(dirname "$0")/.."

logs=${1:-build/bench/logs}
work=build/checks/bench_figures
failures=0
cases=0

if [ ! -f "$logs/test=workload.log" ]; then
    echo "bench_figures_negative: FAIL no bench logs in $logs, run tests/bench/run.sh first"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# run the check on one directory and compare with the expected outcome
expect() {
    label=$1
    directory=$2
    pattern=$3
    cases=$((cases + 1))
    python3 scripts/bench_figures.py "$directory" > "$work/$label.out" 2>&1
    code=$?
    last=$(tail -n 1 "$work/$label.out")
    if [ -n "$pattern" ]; then
        # a damaged input must fail and name its damage
        if [ $code -ne 0 ] && [ "${last#bench_figures: FAIL}" != "$last" ] && grep -q -e "$pattern" "$work/$label.out"; then
            echo "ok    $label fails: $(grep -m 1 -e "$pattern" "$work/$label.out" | sed 's/^ *//')"
            return
        fi
    else
        # the real logs give a verdict on every target, and exit 0 only with no FAIL line
        rows=$(grep -c -E '^  [a-z_]+ +[0-9.]+ +[0-9.]+  (PASS|FAIL) ' "$work/$label.out")
        if [ "$rows" -eq 5 ] && ! grep -q -E '^  FAIL ' "$work/$label.out" &&
           { { [ $code -eq 0 ] && ! grep -q FAIL "$work/$label.out"; } ||
             { [ $code -ne 0 ] && [ "${last#bench_figures: FAIL}" != "$last" ]; }; }; then
            echo "ok    $label: $last"
            grep -E '^  [a-z_]+ .* FAIL ' "$work/$label.out" | sed 's/^ */      over target: /'
            return
        fi
    fi
    echo "WRONG $label (exit $code): $last"
    failures=$((failures + 1))
}

# copy the real logs and apply one change with sed
damaged() {
    label=$1
    file=$2
    shift 2
    mkdir -p "$work/$label"
    cp "$logs"/*.log "$work/$label/"
    sed -i "$@" "$work/$label/$file"
}

expect real_logs "$logs" ""

damaged tri_cycles_raised test=workload.log -e 's/^FIGURE tri_cycles .*/FIGURE tri_cycles 3.400/'
expect tri_cycles_raised "$work/tri_cycles_raised" "^  tri_cycles .* FAIL"

damaged first_write_raised test=latency.log -e 's/^FIGURE first_write_cycles .*/FIGURE first_write_cycles 41/'
expect first_write_raised "$work/first_write_raised" "^  first_write_cycles .* FAIL"

damaged quad_cycles_raised test=walk.log -e 's/^FIGURE quad_cycles .*/FIGURE quad_cycles 1.250/'
expect quad_cycles_raised "$work/quad_cycles_raised" "lane_cycles_per_quad .* FAIL"

damaged first_write_removed test=latency.log -e '/^FIGURE first_write_cycles /d'
expect first_write_removed "$work/first_write_removed" "no FIGURE first_write_cycles"

damaged lanes_removed test=walk.log -e '/^FIGURE lanes /d'
expect lanes_removed "$work/lanes_removed" "no FIGURE lanes"

damaged unparsed test=workload.log -e 's/^FIGURE tri_cycles .*/FIGURE tri_cycles fast/'
expect unparsed "$work/unparsed" "cannot parse 'FIGURE tri_cycles fast'"

damaged bench_fail test=clip.log -e 's/^BENCH PASS$/BENCH FAIL/'
expect bench_fail "$work/bench_fail" "test=clip: last line"

mkdir -p "$work/log_missing"
cp "$logs"/*.log "$work/log_missing/"
rm "$work/log_missing/test=registers.log"
expect log_missing "$work/log_missing" "test=registers: no log"

expect directory_missing "$work/no_such_directory" "is not a directory"

if [ $failures -ne 0 ]; then
    echo "bench_figures_negative: FAIL $failures of $cases cases judged wrongly"
    exit 1
fi
echo "bench_figures_negative: PASS $cases of $cases cases judged as expected"
