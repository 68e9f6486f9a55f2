#!/bin/bash
# Start search unit bench

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)

# SEARCH_RTL names the RTL folder to test, rtl/ of this clone by default.
rtl_dir=$(cd "${SEARCH_RTL:-$repo/rtl}" 2> /dev/null && pwd)
out=${SEARCH_UNIT_OUT:-$repo/build/search/unit}
count=${SEARCH_UNIT_COUNT:-3000}
python=${PYTHON:-python3}
mkdir -p "$out"
passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# find the RTL
if [ -z "$rtl_dir" ]; then
    fail "no RTL folder at ${SEARCH_RTL:-$repo/rtl}"
    finish
fi
echo "search unit: RTL from $rtl_dir"
rtl="$rtl_dir/tbn_pkg.sv $rtl_dir/tbn_clock_gate.sv $(ls "$rtl_dir"/tbn_binner_search*.sv 2> /dev/null | tr '\n' ' ')"
for file in $rtl; do
    if [ ! -f "$file" ]; then
        fail "missing $file"
        finish
    fi
done
case "$rtl" in
    *tbn_binner_search.sv*) ;;
    *) fail "no tbn_binner_search.sv in $rtl_dir"; finish ;;
esac
models="$here/icg_model.sv"

# lint the module
echo "search unit: lint tbn_binner_search"
if verilator --lint-only -Wall "$here/lint.vlt" $rtl $models --top-module tbn_binner_search > "$out/lint.log" 2>&1; then
    pass "lint tbn_binner_search"
else
    head -20 "$out/lint.log"
    fail "lint tbn_binner_search"
fi

# write the vectors from the corner search
echo "search unit: $count vectors from the corner search"
if $python "$here/make_vectors.py" --count "$count" --out "$out/vectors.txt"; then
    pass "vectors"
else
    fail "vectors"
    finish
fi

# Build the bench with Verilator, which runs it in a second where Icarus takes minutes.
echo "search unit: build the bench"
rm -rf "$out/bench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_search \
    -Mdir "$out/bench" -o tb_search $rtl $models "$here/tb_search.sv" > "$out/build.log" 2>&1; then
    grep -E "%(Error|Warning)" "$out/build.log" | head -20
    fail "build the bench"
    finish
fi
echo "search unit: run the bench"
"$out/bench/tb_search" +vectors="$out/vectors.txt" > "$out/sim.log" 2>&1
status=$?
grep -E "^(ERROR|bench)" "$out/sim.log" | head -30
if [ "$status" -eq 0 ] && grep -q "^bench finished with 0 errors$" "$out/sim.log" && ! grep -q "^ERROR" "$out/sim.log"; then
    pass "tbn_binner_search against the corner search"
else
    fail "tbn_binner_search against the corner search, log in $out/sim.log"
fi
finish
