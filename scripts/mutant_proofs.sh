#!/bin/sh
# Proofs of the surviving mutants
#
# Usage: scripts/mutant_proofs.sh WORK
# Each proof must end equivalent, and each visible mutation of the same assembly must end not equivalent.
set -u

work=$1
mutants=tests/cases/mutants
wrappers=scripts/mutant_proof
passed=0
failed=0

# Run one check and compare its exit code with the expected one
check() {
  name=$1
  expected=$2
  shift 2
  echo "mutant_proofs: $name"
  start=$(date +%s)
  sh scripts/module_mutant_proof.sh "$@" >"$work/$name.log" 2>&1
  status=$?
  grep '^module_mutant_proof: \(PROVED\|NOT\|UNDECIDED\)\|^trace: step [0-9]' "$work/$name.log"
  if [ $status -eq "$expected" ]; then
    passed=$((passed + 1))
    echo "mutant_proofs: $name passed (exit $status, $(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    echo "mutant_proofs: $name FAILED (exit $status where $expected was expected, log $work/$name.log)"
  fi
}

mkdir -p "$work"

# Hit queue alone
queue_files="rtl/tpg_pkg.sv rtl/tpg_hit_queue.sv"
check mutant_93 0 tpg_hit_queue $mutants/hit_queue_low_mark_stuck.patch "$work/mutant_93" $queue_files
check queue_bad 1 tpg_hit_queue $mutants/hit_queue_second_beat_mark.patch "$work/queue_bad" $queue_files

# Coupled recursion and regularizer, compared up to the regularizer's first stage
# In test mode the reset is held over one clock edge at least, as its minimum length gives.
loop_files="rtl/tpg_pkg.sv $wrappers/sg13g2_slgcp_1.sv rtl/tpg_clock_gate.sv rtl/tpg_reset_sync.sv
  rtl/tpg_coupled.sv rtl/tpg_regularizer.sv $wrappers/coupled_loop.sv"
loop_options="-o u_regularizer.window -o u_regularizer.slot9 -o u_regularizer.apply9"
check mutant_11 0 -G TEST_MODE=0 $loop_options coupled_loop $mutants/coupled_z1_8_reset_lost.patch \
  "$work/mutant_11" $loop_files
check mutant_11_test_mode 0 -G TEST_MODE=1 -G RESET_OVER_EDGE=1 $loop_options coupled_loop \
  $mutants/coupled_z1_8_reset_lost.patch "$work/mutant_11_test_mode" $loop_files
check loop_bad 1 -G TEST_MODE=0 $loop_options coupled_loop $mutants/coupled_z1_8_ungated.patch \
  "$work/loop_bad" $loop_files

# Plane exchange and the upper half's receiver
exchange_files="rtl/tpg_pkg.sv rtl/tpg_reset_sync.sv rtl/tpg_exchange.sv rtl/tpg_exchange_rx.sv
  $wrappers/plane_exchange.sv"
check mutant_22 0 -G TEST_MODE=0 plane_exchange $mutants/exchange_upper_valid_reset_lost.patch \
  "$work/mutant_22" $exchange_files
check mutant_22_test_mode 0 -G TEST_MODE=1 -G RESET_OVER_EDGE=1 plane_exchange \
  $mutants/exchange_upper_valid_reset_lost.patch "$work/mutant_22_test_mode" $exchange_files
check exchange_bad 1 -G TEST_MODE=0 plane_exchange $mutants/exchange_rx_valid_early.patch \
  "$work/exchange_bad" $exchange_files

echo "mutant_proofs: $passed passed, $failed failed"
[ $failed -eq 0 ]
