#!/bin/bash
# Merge store test with and without the drain's hold

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "merge-store: no RTL folder ${1:-rtl}"; exit 1; }
cd "$root" || exit 1
build=build/checks/merge_store
patch_file=tests/merge_store/no_hold.patch
run_seconds=60
make_command=(${MAKE:-make} -s --no-print-directory -f Makefile -f tests/merge_store/merge_store.mk)

# Check that the copy without the hold can be made from this RTL
if ! patch --dry-run --fuzz=0 -s "$rtl/tpg_merge_store.sv" <"$patch_file" >/dev/null; then
    echo "merge-store: FAILED, $patch_file does not apply to $rtl/tpg_merge_store.sv"
    exit 1
fi

# Build the test on RTL folder $2 into $build/$1, and run it into $build/$1/run.log. A failed build sets built to 0.
build_and_run() {
    local folder=$build/$1 source=$2 start status
    rm -f "$folder/run.log" && mkdir -p "$folder"
    built=0
    start=$(date +%s)
    echo "merge-store: $1: building on $source"
    if ! "${make_command[@]}" merge-store-build MERGE_STORE_SOURCE="$source" MERGE_STORE_OBJ="$folder/obj"; then
        echo "merge-store: $1: build FAILED ($folder/obj.log)"
        return 1
    fi
    built=1
    echo "merge-store: $1: built in $(( $(date +%s) - start )) s, running"
    start=$(date +%s)
    timeout $run_seconds "$folder/obj/Vtpg_merge_store_tb" >"$folder/run.log" 2>&1
    status=$?
    grep '\] merge store test: ' "$folder/run.log" | sed "s/^/merge-store: $1: /"
    [ $status -eq 124 ] && echo "merge-store: $1: time-out after $run_seconds s"
    echo "merge-store: $1: exit status $status after $(( $(date +%s) - start )) s ($folder/run.log)"
    return $status
}

# Read the D1b count that a run printed
d1b_cycles() {
    [ -f "$1" ] && sed -n 's/.*merge store test: case D1b: \([0-9]*\) cycles .*/\1/p' "$1"
}

# Read the first failure line of a run
first_failure() {
    [ -f "$1" ] && grep -m1 '^MERGE STORE TEST FAIL' "$1"
}

failed=0

# Run on the design, which must pass and reach D1b
build_and_run hold "$rtl"
status=$?
log=$build/hold/run.log
cycles=$(d1b_cycles "$log")
if [ $built -eq 1 ] && [ $status -eq 0 ] && grep -q '^MERGE STORE TEST PASS$' "$log" && [ -z "$(first_failure "$log")" ] &&
    [ -n "$cycles" ] && [ "$cycles" -gt 0 ]; then
    echo "merge-store: with the hold: PASS, D1b in $cycles cycles"
else
    echo "merge-store: with the hold: FAIL (built $built, exit status $status, D1b ${cycles:-not reported})"
    first_failure "$log" | sed 's/^/merge-store: with the hold: /'
    failed=1
fi

# Run on a copy without the hold, which must reach D1b and fail on its data
rm -rf "$build/no_hold/rtl" && mkdir -p "$build/no_hold" && cp -r "$rtl" "$build/no_hold/rtl" || exit 1
echo "merge-store: applying $patch_file to a copy in $build/no_hold/rtl"
patch --fuzz=0 -s --no-backup-if-mismatch "$build/no_hold/rtl/tpg_merge_store.sv" <"$patch_file" || exit 1
build_and_run no_hold "$build/no_hold/rtl"
status=$?
log=$build/no_hold/run.log
cycles=$(d1b_cycles "$log")
if [ $built -eq 1 ] && [ $status -ne 0 ] && [ $status -ne 124 ] && [ -n "$(first_failure "$log")" ] &&
    [ -n "$cycles" ] && [ "$cycles" -gt 0 ]; then
    echo "merge-store: without the hold: FAIL as it must, D1b in $cycles cycles"
    first_failure "$log" | sed 's/^/merge-store: without the hold: /'
else
    echo "merge-store: without the hold: not the failure that it must give (built $built, exit status $status, D1b ${cycles:-not reported})"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "merge-store: FAILED"
    exit 1
fi
echo "merge-store: PASSED"
