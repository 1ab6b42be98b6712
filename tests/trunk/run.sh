#!/bin/bash
# Trunk choice with and without the partition clock rule

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
mkdir -p build/checks/trunk_choice
build=$(readlink -f build/checks/trunk_choice)
patch_file=tests/trunk/no_partition_rule.patch
runner=(${PNR:?PNR must name the router} ${PNR_FLAGS})

# Run the choice with trunk script $2, log into $build/$1.log
run_choice() {
    local status
    echo "trunk-choice: $1: running on $2"
    FLOW_DIR=$root/flow CASE_DIR=$root/tests/cases/trunk TRUNK_NETS=$2 TECH_LEF=${TECH_LEF:?} SC_LEF=${SC_LEF:?} \
      SLOW_CELL_LIB=${SLOW_CELL_LIB:?} timeout 120 "${runner[@]}" tests/trunk/trunk_choice.tcl >"$build/$1.log" 2>&1
    status=$?
    grep '^trunk-choice: ' "$build/$1.log" | sed "s/^trunk-choice: /trunk-choice: $1: /"
    [ $status -eq 124 ] && echo "trunk-choice: $1: time-out"
    return $status
}

# Make the copy without the partition rule
rm -f "$build/no_rule.tcl"
if ! patch -s --fuzz=0 -o "$build/no_rule.tcl" flow/trunk_nets.tcl "$patch_file"; then
    echo "trunk-choice: FAILED, $patch_file does not apply to flow/trunk_nets.tcl"
    exit 1
fi

failed=0
if run_choice with_rule "$root/flow/trunk_nets.tcl" && grep -q '^trunk-choice: PASS$' "$build/with_rule.log"; then
    echo "trunk-choice: with the rule: PASS"
else
    echo "trunk-choice: with the rule: FAILED ($build/with_rule.log)"
    failed=1
fi
run_choice no_rule "$build/no_rule.tcl"
status=$?
if [ $status -eq 1 ] && grep -q '^trunk-choice: FAIL$' "$build/no_rule.log"; then
    echo "trunk-choice: without the rule: FAIL as it must"
else
    echo "trunk-choice: without the rule: did not fail as it must (exit $status, $build/no_rule.log)"
    failed=1
fi
[ $failed -eq 0 ] && echo "trunk-choice: PASSED" || echo "trunk-choice: FAILED"
exit $failed
