#!/bin/sh
# Negative run of the reset bench on damaged RTL

set -u
cd "$(dirname "$0")/../.."

source_root=${RESET4_RTL:-.}
bad=build/reset4/bad

# copy the RTL
echo "negative: copying $source_root/rtl to $bad"
rm -rf "$bad"
mkdir -p "$bad"
cp -r "$source_root/rtl" "$bad/" || exit 1

# drop the reset of lw_valid in the list writer
file=rtl/tbn_list_writer.sv
sed -i '/lw_valid <= 1.b0;/d' "$bad/$file"
if cmp -s "$source_root/$file" "$bad/$file"; then
    echo "negative: FAIL the sed left $file unchanged"
    exit 1
fi
diff "$source_root/$file" "$bad/$file"

# The damaged design must fail in simulation, and a compile error does not count.
echo "negative: running the reset bench on $bad"
RESET4_RTL=$bad RESET4_BUILD=$bad/run tests/reset4/run.sh
if grep -q '^reset4: FAIL' "$bad/run/sim.log" 2>/dev/null; then
    echo "negative: PASS, the missing reset was caught"
    exit 0
fi
if [ ! -f "$bad/run/sim.log" ]; then
    echo "negative: FAIL, the damaged copy did not reach simulation"
    exit 1
fi
echo "negative: FAIL, the missing reset was not caught"
exit 1
