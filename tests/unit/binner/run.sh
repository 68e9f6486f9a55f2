#!/bin/bash
# Binner and list writer unit bench

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${BINNER_UNIT_OUT:-$repo/build/binner/unit}
lane_counts=${BINNER_UNIT_LANES:-2 4 8}
python=${PYTHON:-python3}
mkdir -p "$out"

rtl="$repo/rtl/tbn_pkg.sv $repo/rtl/tbn_clock_gate.sv $repo/rtl/tbn_regfile_128x64.sv
    $repo/rtl/tbn_binner_setup.sv $repo/rtl/tbn_binner_edge.sv $repo/rtl/tbn_binner_search.sv $repo/rtl/tbn_binner_search_add.sv $repo/rtl/tbn_binner_search_choice.sv $repo/rtl/tbn_binner_search_sign.sv
    $repo/rtl/tbn_binner_bank.sv $repo/rtl/tbn_binner.sv
    $repo/rtl/tbn_list_queue.sv $repo/rtl/tbn_list_writer.sv"
models="$repo/tb/macros/fakeregfile_128x64.sv $here/icg_model.sv"
passed=0
failed=0
missed=0
ran=0

# Listed misses: a case that fails is reported as a miss with its reason, and a
# listed case that passes fails, so the list cannot go stale.
listed=$here/misses

listed_reason() {
    [ -f "$listed" ] && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$listed"
}

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# check the model against itself
echo "model selftest"
if $python "$here/binner_model.py" selftest > "$out/selftest.log" 2>&1; then
    tail -1 "$out/selftest.log"
    pass "model selftest"
else
    grep -v "^selftest [a-z_0-9]*:" "$out/selftest.log" | tail -20
    fail "model selftest"
fi

cases=$($python "$here/binner_model.py" cases)
if [ -z "$cases" ]; then
    fail "no cases from binner_model.py"
fi

# lint the list writer, which has no lane count
echo "lint tbn_list_writer"
if verilator --lint-only -Wall "$here/lint.vlt" $rtl $models --top-module tbn_list_writer; then
    pass "lint tbn_list_writer"
else
    fail "lint tbn_list_writer"
fi

for lanes in $lane_counts; do
    lane_out=$out/lanes$lanes
    mkdir -p "$lane_out"

    # lint the binner at this lane count
    echo "lint tbn_binner at LANES = $lanes"
    if verilator --lint-only -Wall "$here/lint.vlt" $rtl $models --top-module tbn_binner -GLANES="$lanes"; then
        pass "lanes=$lanes lint tbn_binner"
    else
        fail "lanes=$lanes lint tbn_binner"
    fi

    # compile the bench
    echo "compile bench at LANES = $lanes"
    built=1
    if ! iverilog -g2012 -P tb_binner.LANES="$lanes" -o "$lane_out/tb_binner.vvp" -s tb_binner \
        $rtl $models "$here/tb_binner.sv" 2> "$lane_out/compile.log"; then
        grep -v "sorry: constant selects" "$lane_out/compile.log" | head -20
        built=0
    fi

    # run every case against the reference lists
    for name in $cases; do
        case_dir=$lane_out/$name
        mkdir -p "$case_dir"
        rm -f "$case_dir/bench.log" "$case_dir/sim.log" "$case_dir/check.log"
        ran=$((ran + 1))
        if [ "$built" -eq 0 ]; then
            fail "lanes=$lanes $name (the bench did not compile)"
            continue
        fi
        echo "case $name at LANES = $lanes"
        status=0
        $python "$here/binner_model.py" generate "$name" "$case_dir" || status=1
        if [ "$status" -eq 0 ]; then
            vvp -n "$lane_out/tb_binner.vvp" +dir="$case_dir" > "$case_dir/sim.log" 2>&1 || status=1
            grep -q "bench finished with 0 errors" "$case_dir/sim.log" || status=1
            ! grep -qE "^(ERROR|error)" "$case_dir/sim.log" || status=1
            $python "$here/binner_model.py" check "$name" "$case_dir" "$lanes" > "$case_dir/check.log" 2>&1 || status=1
            cat "$case_dir/check.log"
        fi
        reason=$(listed_reason "lanes=$lanes/$name")
        if [ "$status" -eq 0 ] && [ -n "$reason" ]; then
            fail "lanes=$lanes $name passes but is listed as a miss in $listed"
        elif [ "$status" -eq 0 ]; then
            pass "lanes=$lanes $name"
        elif [ -n "$reason" ]; then
            echo "MISS lanes=$lanes $name (listed: $reason)"
            missed=$((missed + 1))
        else
            grep -E "^(ERROR|error)|finished" "$case_dir/sim.log" 2> /dev/null | head -5
            fail "lanes=$lanes $name"
        fi
    done
done

# report the walk rates of the large boxes
for lanes in $lane_counts; do
    for name in $cases; do
        log=$out/lanes$lanes/$name/check.log
        if [ -f "$log" ]; then
            grep "^  rate" "$log" | sed "s/^  rate/rate $name,/"
        fi
    done
done

if [ "$ran" -eq 0 ]; then
    fail "no case ran"
fi

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
