#!/bin/bash
# Binner and list writer unit bench

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${BINNER_UNIT_OUT:-$repo/build/binner/unit}
python=${PYTHON:-python3}
mkdir -p "$out"

rtl="$repo/rtl/tbn_pkg.sv $repo/rtl/tbn_clock_gate.sv $repo/rtl/tbn_regfile_128x64.sv
    $repo/rtl/tbn_binner_setup.sv $repo/rtl/tbn_binner_edge.sv $repo/rtl/tbn_binner_bank.sv $repo/rtl/tbn_binner.sv
    $repo/rtl/tbn_list_queue.sv $repo/rtl/tbn_list_writer.sv"
models="$repo/tb/macros/fakeregfile_128x64.sv $here/icg_model.sv"
passed=0
failed=0

# lint both units
for top in tbn_binner tbn_list_writer; do
    echo "lint $top"
    if verilator --lint-only -Wall "$here/lint.vlt" $rtl $models --top-module $top; then
        passed=$((passed + 1))
    else
        echo "FAIL lint $top"
        failed=$((failed + 1))
    fi
done

# compile the bench
echo "compile bench"
if ! iverilog -g2012 -o "$out/tb_binner.vvp" -s tb_binner $rtl $models "$here/tb_binner.sv" 2> "$out/compile.log"; then
    grep -v "sorry: constant selects" "$out/compile.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# run every case against the reference lists
cases=$($python "$here/binner_model.py" cases)
if [ -z "$cases" ]; then
    echo "FAIL no cases from binner_model.py"
    failed=$((failed + 1))
fi
for name in $cases; do
    case_dir=$out/$name
    mkdir -p "$case_dir"
    echo "case $name"
    rm -f "$case_dir/bench.log"
    if $python "$here/binner_model.py" generate "$name" "$case_dir" \
        && vvp -n "$out/tb_binner.vvp" +dir="$case_dir" > "$case_dir/sim.log" 2>&1 \
        && grep -q "bench finished with 0 errors" "$case_dir/sim.log" \
        && ! grep -q "^ERROR" "$case_dir/sim.log" \
        && $python "$here/binner_model.py" check "$name" "$case_dir"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        grep -E "^error|^ERROR|finished" "$case_dir/sim.log" | head -5
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
