#!/bin/bash
# Start search area, old against new

# Synthesize the start search alone, as the search of revision $SEARCH_BASE and
# as it stands in the work tree, and report the cells and area of each.
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${SEARCH_AREA_OUT:-$repo/build/search_area}
base=${SEARCH_BASE:-c7b5ef7}
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
export TMPDIR=/tmp
mkdir -p "$out/old" "$out/lib"

# unpack the slow corner's libraries
libraries=""
for group in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls "$library"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -1)
    target=$out/lib/$(basename "${source%.gz}")
    if [ ! -f "$target" ]; then
        case $source in
            *.gz) gunzip -c "$source" > "$target" ;;
            *) cp "$source" "$target" ;;
        esac
    fi
    libraries="$libraries $target"
done

# take the old search from the base revision
for name in tbn_binner_search tbn_binner_search_add tbn_binner_search_choice tbn_binner_search_sign; do
    git -C "$repo" show "$base:rtl/$name.sv" > "$out/old/$name.sv" || exit 1
done

cat > "$out/icg_stub.sv" <<'STUB'
(* blackbox *)
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
endmodule
STUB

synthesize() {
    local name=$1
    shift
    local liberty_reads=""
    local liberty_args=""
    for lib in $libraries; do
        liberty_args="$liberty_args -liberty $lib"
    done
    echo "synthesizing the $name search"
    yosys -q -l "$out/$name.log" -p "
        read_slang $out/icg_stub.sv $repo/rtl/tbn_clock_gate.sv $*
        synth -top tbn_binner_search -flatten
        dfflibmap $liberty_args
        abc -D 1250 $liberty_args
        opt_clean -purge
        tee -o $out/$name.stat stat $liberty_args
        write_verilog -noattr $out/$name.v
    " > /dev/null || { echo "FAIL yosys on the $name search"; return 1; }
    local cells
    local area
    cells=$(awk '/cells$/ && !done { print $1; done = 1 }' "$out/$name.stat")
    area=$(awk '/Chip area/ { print $NF }' "$out/$name.stat")
    echo "$name search: $cells cells, $area um2"
}

synthesize old $out/old/*.sv || exit 1
synthesize new $repo/rtl/tbn_binner_search*.sv || exit 1
