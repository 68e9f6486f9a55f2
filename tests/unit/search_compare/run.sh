#!/bin/bash
# Start search comparison against an earlier revision

# Usage: run.sh [--mutate] [searches] [seed]
# Builds the start search of revision $SEARCH_BASE with its module names
# suffixed _old, runs it beside the search in the work tree on the same random
# stimulus, and compares the outputs in every cycle. With --mutate the new
# search's upper right and lower left quadrant tests are swapped, and the run
# is expected to fail.
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${SEARCH_COMPARE_OUT:-$repo/build/search_compare}
base=${SEARCH_BASE:-c7b5ef7}

mutate=0
if [ "${1:-}" = "--mutate" ]; then
    mutate=1
    shift
fi
searches=${1:-200000}
seed=${2:-1}
names="tbn_binner_search tbn_binner_search_add tbn_binner_search_choice tbn_binner_search_sign"

rm -rf "$out/old" "$out/new" "$out/obj"
mkdir -p "$out/old" "$out/new"

# take the old search from the base revision and rename its modules
echo "taking the old search from $base"
for name in $names; do
    if ! git -C "$repo" show "$base:rtl/$name.sv" > "$out/old/${name}_old.sv"; then
        echo "FAIL: no $name in $base"
        exit 1
    fi
    for other in $names; do
        sed -i -E "s/\\b$other\\b/${other}_old/g" "$out/old/${name}_old.sv"
    done
done

# take the new search from the work tree
cp "$repo"/rtl/tbn_binner_search*.sv "$out/new/"
if [ "$mutate" -eq 1 ]; then
    echo "swapping the upper right and lower left quadrant tests of the new search"
    sed -i -e 's/\.b        (corner\[q % 2\]\[0\])/.b        (corner[q \/ 2][0])/' \
        -e 's/\.c        (corner\[q \/ 2\]\[1\])/.c        (corner[q % 2][1])/' "$out/new/tbn_binner_search.sv"
    if cmp -s "$out/new/tbn_binner_search.sv" "$repo/rtl/tbn_binner_search.sv"; then
        echo "FAIL: the mutation did not apply"
        exit 1
    fi
fi

# build the bench
echo "building the bench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 \
        --Mdir "$out/obj" --top-module tb_search_compare -o tb_search_compare \
        "$repo/tests/unit/binner/icg_model.sv" "$repo/rtl/tbn_clock_gate.sv" \
        "$out"/old/*.sv "$out"/new/*.sv "$here/tb_search_compare.sv" > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "FAIL: the bench did not build, see $out/build.log"
    exit 1
fi

# run it
echo "running $searches searches with seed $seed"
"$out/obj/tb_search_compare" +searches="$searches" +seed="$seed" | tee "$out/run.log"
if grep -q "^PASS" "$out/run.log"; then
    echo "1 passed, 0 failed"
    exit 0
fi
if [ "$mutate" -eq 1 ]; then
    echo "the mutated search fails, as expected"
fi
echo "0 passed, 1 failed"
exit 1
