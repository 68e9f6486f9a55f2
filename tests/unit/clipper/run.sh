#!/bin/bash
# Clipper unit bench
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/clipper/unit
seed=${SEED:-1}
python=${PYTHON:-python3}
mkdir -p "$out"

echo "clipper: generating cases, seed $seed"
if ! $python "$here/clipper_cases.py" generate --out "$out/stimulus.txt" --seed "$seed"; then
    echo "0 passed, 1 failed"
    exit 1
fi

echo "clipper: building the bench with Verilator"
sources=(
    "$repo/rtl/tbn_pkg.sv"
    "$repo/rtl/tbn_fp_pkg.sv"
    "$repo/rtl/tbn_clock_gate.sv"
    "$repo/rtl/tbn_fp_fma.sv"
    "$repo/rtl/tbn_fp_div.sv"
    "$repo/rtl/tbn_clipper_queue.sv"
    "$repo/rtl/tbn_clipper.sv"
    "$here/icg_model.sv"
    "$here/tb_clipper.sv"
)
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_clipper -Mdir "$out/obj" -o tb_clipper "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "clipper: running"
"$out/obj/tb_clipper" +stimulus="$out/stimulus.txt" +observed="$out/observed.txt" +seed="$seed" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}

echo "clipper: comparing with the reference model"
$python "$here/clipper_cases.py" check --stimulus "$out/stimulus.txt" --observed "$out/observed.txt" --simulation-status "$status"
