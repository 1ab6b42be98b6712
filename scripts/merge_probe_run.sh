#!/bin/bash
# Merge probe run with its hold cases

bench=$1
log=$2
taps=$3
reach=$4
shift 4
failed=0

fault() {
    echo "merge-probes: $taps-tap build: $1 ($log)"
    failed=1
}

# Check the names of the cases to reach
plusargs=("$@")
for name in $reach; do
    case $name in
        D1a | D1b | D4) plusargs+=("+reach_$name") ;;
        *) echo "merge-probes: unknown case $name, the cases are D1a, D1b and D4"; exit 1 ;;
    esac
done

# Run the bench
echo "merge-probes: $taps-tap build, running $* (must reach: ${reach:-none})"
start=$(date +%s)
"$bench" "${plusargs[@]}" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Judge the run and the build's tap count
[ $status -eq 0 ] || fault "the bench exited with status $status"
grep -q '^BENCH PASS$' "$log" || fault "no BENCH PASS"
grep -q 'BENCH FAIL\|^ERROR' "$log" && fault "BENCH FAIL or an error"
built=$(sed -n 's/.*, REG_WIRE_TAPS \([0-9]*\)$/\1/p' "$log")
[ "$built" = "$taps" ] || fault "the bench was built with REG_WIRE_TAPS ${built:-unknown}, not $taps"

# Report each case, and fail on a zero count of one that the run must reach
counts=""
for name in D1a D1b D4; do
    count=$(sed -n "s/.*: case $name: \([0-9]*\) cycles .*/\1/p" "$log")
    if [ -z "$count" ]; then
        fault "no count of case $name"
        count=none
    elif [ "$count" -eq 0 ] && [[ " $reach " == *" $name "* ]]; then
        fault "case $name was not reached"
    fi
    counts="$counts, $name $count"
done
echo "merge-probes: $taps-tap build, case counts:${counts#,}, run in $seconds s"

if [ $failed -ne 0 ]; then
    echo "merge-probes: $taps-tap build FAILED"
    exit 1
fi
echo "merge-probes: $taps-tap build passed"
