#!/usr/bin/env bash
# Unit benches of the reorder buffer, frame control and register file
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="$root/build/integ/unit"
mkdir -p "$work"

rtl=(
    "$root/rtl/tbn_pkg.sv"
    "$root/rtl/tbn_sync.sv"
    "$root/rtl/tbn_reset_sync.sv"
    "$root/rtl/tbn_clock_gate.sv"
    "$root/rtl/tbn_sram_256x64.sv"
    "$root/tb/macros/fakeram_256x64.sv"
    "$here/ICGx1_ASAP7_75t_L.sv"
    "$root/rtl/tbn_regs_shadow.sv"
    "$root/rtl/tbn_reorder.sv"
    "$root/rtl/tbn_control.sv"
    "$root/rtl/tbn_regs.sv"
)

passed=0
failed=0

for bench in reorder_tb handshake_tb status_reset_tb; do
    echo "== $bench: compiling"
    if ! iverilog -g2012 -o "$work/$bench.vvp" -s "$bench" "${rtl[@]}" "$here/$bench.sv" >"$work/$bench.compile.log" 2>&1; then
        echo "FAIL $bench does not compile, see $work/$bench.compile.log"
        failed=$((failed + 1))
        continue
    fi

    echo "== $bench: running"
    vvp -n "$work/$bench.vvp" | tee "$work/$bench.log"
    summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$bench.log" | tail -n 1)"
    if [ -z "$summary" ]; then
        echo "FAIL $bench ended without a summary"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

# lint the whole block with every unit
echo "== tbn_top: lint"
packages=("$root/rtl/tbn_pkg.sv" "$root/rtl/tbn_fp_pkg.sv")
units=()
for file in "$root"/rtl/*.sv; do
    case "$file" in
        */tbn_pkg.sv | */tbn_fp_pkg.sv) ;;
        *) units+=("$file") ;;
    esac
done
if verilator --lint-only -Wall --top-module tbn_top "$here/lint.vlt" "${packages[@]}" "${units[@]}" "$root"/tb/macros/*.sv "$here/ICGx1_ASAP7_75t_L.sv" >"$work/lint.log" 2>&1; then
    echo "PASS tbn_top lint"
    passed=$((passed + 1))
else
    grep -E '^%(Warning|Error)' "$work/lint.log" | head -n 20
    echo "FAIL tbn_top lint, see $work/lint.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
