#!/bin/bash
# FP unit benches

set -u
cd "$(dirname "$0")/../../.."

python=${PYTHON:-python3}
build=build/fp
cases=tests/cases/fp
bench=tests/unit/fp
seed=${FP_SEED:-1}
count=${FP_RANDOM_COUNT:-20000}
failures=0

fail() {
    echo "FAILED: $*"
    failures=$((failures + 1))
}

# check one bench log for its summary line
check_log() {
    local label=$1
    local log=$2
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    echo "$label: ${summary:-no summary}"
    if [ -z "$summary" ]; then
        fail "$label did not finish, see $log"
    elif ! echo "$summary" | grep -q ' 0 failed$' || echo "$summary" | grep -q '^0 passed'; then
        fail "$label, see $log"
    fi
}

mkdir -p $build/cases $build/vectors $build/sim $build/logs

# compare committed corner vectors with the model
echo "regenerating corner vectors"
$python $bench/gen_vectors.py --corners $build/cases > /dev/null || fail "corner generation"
for file in $cases/*.vec; do
    if ! cmp -s "$file" "$build/cases/$(basename "$file")"; then
        fail "$file differs from the model, rerun $bench/gen_vectors.py --corners $cases"
    fi
done

echo "generating $count random vectors per operation, seed $seed"
$python $bench/gen_vectors.py --random $build/vectors --count "$count" --seed "$seed" > /dev/null || fail "random generation"

# lint every module alone
for module in mul fma rcp div to_fixed; do
    echo "linting tbn_fp_$module"
    if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/tbn_fp_pkg.sv rtl/tbn_clock_gate.sv $bench/ICGx1_ASAP7_75t_L.sv rtl/tbn_fp_$module.sv > $build/logs/lint_$module.log 2>&1; then
        cat $build/logs/lint_$module.log
        fail "lint of tbn_fp_$module"
    fi
done

# build the benches
rtl="rtl/tbn_fp_pkg.sv rtl/tbn_clock_gate.sv $bench/ICGx1_ASAP7_75t_L.sv rtl/tbn_fp_mul.sv rtl/tbn_fp_fma.sv rtl/tbn_fp_rcp.sv rtl/tbn_fp_to_fixed.sv"
for operation in mul fma rcp to_fixed; do
    echo "building $operation bench"
    verilator --binary --timing -j 3 -Wno-fatal -GOPERATION="\"$operation\"" --top-module tb_fp_pipe \
        -Mdir $build/sim/$operation $rtl $bench/tb_fp_pipe.sv > $build/logs/build_$operation.log 2>&1 \
        || fail "build of $operation bench, see $build/logs/build_$operation.log"
done
echo "building div bench"
verilator --binary --timing -j 3 -Wno-fatal --top-module tb_fp_div \
    -Mdir $build/sim/div rtl/tbn_fp_pkg.sv rtl/tbn_clock_gate.sv $bench/ICGx1_ASAP7_75t_L.sv rtl/tbn_fp_div.sv $bench/tb_fp_div.sv > $build/logs/build_div.log 2>&1 \
    || fail "build of div bench, see $build/logs/build_div.log"

# run corner and random vectors
for operation in mul fma rcp to_fixed div; do
    if [ "$operation" = div ]; then
        binary=$build/sim/div/Vtb_fp_div
    else
        binary=$build/sim/$operation/Vtb_fp_pipe
    fi
    if [ ! -x "$binary" ]; then
        fail "$operation bench missing"
        continue
    fi
    for kind in corners random; do
        if [ $kind = corners ]; then
            vectors=$cases/$operation.vec
        else
            vectors=$build/vectors/${operation}_random.vec
        fi
        log=$build/logs/${operation}_$kind.log
        echo "running $operation $kind"
        "$binary" +vectors="$vectors" +seed="$seed" > "$log" 2>&1
        grep -E '^FAIL' "$log" | head -5
        check_log "$operation $kind" "$log"
    done

    # the bench must catch one flipped result bit
    faulty=$build/vectors/${operation}_faulty.vec
    $python $bench/gen_vectors.py --operation $operation --flip "$cases/$operation.vec" "$faulty" > /dev/null \
        || fail "fault injection for $operation"
    log=$build/logs/${operation}_faulty.log
    "$binary" +vectors="$faulty" +seed="$seed" > "$log" 2>&1
    if grep -qE '^[0-9]+ passed, 1 failed$' "$log"; then
        echo "$operation fault check: flipped bit caught"
    else
        fail "$operation bench did not catch a flipped bit, see $log"
    fi
done

if [ $failures -ne 0 ]; then
    echo "$failures failures"
    exit 1
fi
echo "all FP unit benches passed"
