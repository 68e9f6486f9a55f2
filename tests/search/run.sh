#!/usr/bin/env bash
# Corner search against the exact search

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${SEARCH_TEST_OUT:-$repo/build/search}
python=${PYTHON:-python3}
count=${SEARCH_TEST_COUNT:-20000}
broken_count=${SEARCH_TEST_BROKEN_COUNT:-2000}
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

# compare the corner search on the full set
echo "search: the corner search on $count triangles, log in $out/design.log"
$python "$here/search_compare.py" --count "$count" > "$out/design.log" 2>&1
status=$?
cat "$out/design.log"
if [ "$status" -eq 0 ] && tail -1 "$out/design.log" | grep -qE "^[0-9]+ passed, 0 failed$"; then
    pass "corner search against the exact search"
else
    fail "corner search against the exact search (exit $status)"
fi

# Each broken corner search must fail the check named with it.
for broken in strict_clamp:"start quad" falling_clamp:found start_value_step:"start value"; do
    variant=${broken%%:*}
    check=${broken#*:}
    log=$out/$variant.log
    echo "search: the $variant corner search on $broken_count triangles must fail '$check', log in $log"
    $python "$here/search_compare.py" --count "$broken_count" --variant "$variant" > "$log" 2>&1
    status=$?
    grep -E "^(FAIL|PASS) " "$log"
    if [ "$status" -eq 1 ] && grep -q "^FAIL $check:" "$log"; then
        pass "the $variant corner search is caught by '$check'"
    else
        fail "the $variant corner search is not caught by '$check' (exit $status)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
