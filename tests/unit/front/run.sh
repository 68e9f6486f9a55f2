#!/bin/bash
# Front-end unit bench
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$repo/build/front/unit
python=${PYTHON:-python3}
mkdir -p "$out"

# build the bench
echo "building the bench"
sources="$repo/rtl/tbn_pkg.sv $repo/rtl/tbn_fp_pkg.sv
    $repo/rtl/tbn_clock_gate.sv $repo/rtl/tbn_sram_256x128.sv
    $repo/rtl/tbn_fp_mul.sv $repo/rtl/tbn_fp_fma.sv $repo/rtl/tbn_fp_rcp.sv $repo/rtl/tbn_fp_to_fixed.sv
    $repo/rtl/tbn_vertex_buffer.sv $repo/rtl/tbn_assembly.sv $repo/rtl/tbn_project_delay.sv
    $repo/rtl/tbn_project.sv $repo/rtl/tbn_setup.sv
    $repo/tb/macros/fakeram_256x128.sv $here/ICGx1_ASAP7_75t_L.sv $here/tb_front.sv"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
        --top-module tb_front -Mdir "$out/obj" -o tb_front $sources > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# cases: name and generator options
cases=(
    "mixed_1    --seed 1"
    "mixed_2    --seed 2 --vertex-gap 50 --prim-gap 5"
    "mixed_3    --seed 3 --clip-delay 0 --slot-hold 0 --cull 3"
    "mixed_4    --seed 4 --primitives 80 --batches 6"
    "small_grid --seed 5 --kind small_grid"
    "saturate   --seed 6 --kind saturate"
    "slots      --seed 7 --slot-hold 80 --accept-gap 30"
    "clipper    --seed 8 --clip-delay 40 --prim-gap 0"
    "clip_flood --seed 10 --kind clip_flood --clip-delay 60 --prim-gap 0 --vertex-gap 0"
    "rate       --seed 9 --kind rate --batches 2 --primitives 300 --vertex-gap 0 --prim-gap 0 --slot-hold 0"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
    name=${entry%% *}
    options=${entry#* }
    echo "case $name"
    if ! $python "$here/make_vectors.py" --out "$out/$name" $options > "$out/$name.gen.log" 2>&1; then
        cat "$out/$name.gen.log"
        failed=$((failed + 1))
        continue
    fi
    "$out/obj/tb_front" +case="$out/$name" > "$out/$name.log" 2>&1
    grep -E "^  |FAIL|%Error|Assertion" "$out/$name.log" | head -30
    if grep -q "^CASE PASS" "$out/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
