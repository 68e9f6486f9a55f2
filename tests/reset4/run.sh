#!/bin/sh
# Four-state reset simulation in Icarus Verilog

set -u
cd "$(dirname "$0")/../.."

# RESET4_RTL can name another tree that holds the rtl/ files of design.json
root=${RESET4_RTL:-.}
build=${RESET4_BUILD:-build/reset4/run}
mkdir -p "$build"

# collect the sources and stop on a missing one
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
sources="tests/reset4/tbn_reset4_tb.sv tests/reset4/icg_model.sv"
for file in $rtl; do
    sources="$sources $root/$file"
done
sources="$sources $(ls tb/macros/*.sv)"
for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "reset4: FAIL missing $file"
        exit 1
    fi
done

# compile, keeping the known Icarus notes out of the output
echo "reset4: compiling $root/rtl with iverilog -g2012"
# shellcheck disable=SC2086
if ! timeout 300 iverilog -g2012 -s tbn_reset4_tb -o "$build/tbn_reset4_tb.vvp" $sources > "$build/compile.log" 2>&1; then
    grep -v -e 'sorry: constant selects' -e 'warning:' "$build/compile.log" | head -n 20
    echo "reset4: FAIL compile error, see $build/compile.log"
    exit 1
fi

# simulate
echo "reset4: running vvp"
rm -f "$build/vvp.rc"
{ timeout 300 stdbuf -oL vvp -n "$build/tbn_reset4_tb.vvp" 2>&1; echo $? > "$build/vvp.rc"; } | tee "$build/sim.log" | grep --line-buffered '^reset4:'
code=$(cat "$build/vvp.rc" 2>/dev/null || echo 1)
if [ $code -eq 124 ]; then
    echo "reset4: FAIL vvp timed out after 300 s"
    exit 1
fi
if [ $code -ne 0 ] || [ "$(grep '^reset4:' "$build/sim.log" | tail -n 1)" != "reset4: PASS" ]; then
    grep -q '^reset4: FAIL' "$build/sim.log" || echo "reset4: FAIL vvp ended without a result, see $build/sim.log"
    exit 1
fi
