#!/bin/sh
# Proofs of the surviving mutants
#
# Usage: scripts/mutant_proofs.sh WORK
# Each proof must hold, and each visible mutation or broken assumption of the same assembly must fail.
set -u

work=$1
mutants=tests/cases/mutants
wrappers=scripts/mutant_proof
passed=0
failed=0

# Run one check and compare its exit code with the expected one
run_check() {
  name=$1
  expected=$2
  script=$3
  shift 3
  echo "mutant_proofs: $name"
  start=$(date +%s)
  sh "$script" "$@" >"$work/$name.log" 2>&1
  status=$?
  grep '^\(module_mutant\|invariant\)_proof: \(PROVED\|NOT\|FAILED\|UNDECIDED\)\|^trace: step [0-9]' "$work/$name.log"
  if [ $status -eq "$expected" ]; then
    passed=$((passed + 1))
    echo "mutant_proofs: $name passed (exit $status, $(($(date +%s) - start)) s)"
  else
    failed=$((failed + 1))
    echo "mutant_proofs: $name FAILED (exit $status where $expected was expected, log $work/$name.log)"
  fi
}

# Prove a module equal to its mutated copy
check() {
  name=$1
  expected=$2
  shift 2
  run_check "$name" "$expected" scripts/module_mutant_proof.sh "$@"
}

# Prove that every output of a module stays 0
check_invariant() {
  name=$1
  expected=$2
  shift 2
  run_check "$name" "$expected" $wrappers/invariant_proof.sh "$@"
}

mkdir -p "$work"

# Hit queue alone
queue_files="rtl/tpg_pkg.sv $wrappers/sg13g2_slgcp_1.sv rtl/tpg_clock_gate.sv rtl/tpg_hit_queue.sv"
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

# Distributor and the upper half's front
# The front's count wrap matters only at a strobe after slot 59 without a frame start. The slot order proof shows
# that no such strobe reaches the front with scan_en at 0, so the wrap proofs raise the frame start there and
# compare the front with and without the mutation.
front_files="rtl/tpg_pkg.sv $wrappers/sg13g2_slgcp_1.sv rtl/tpg_clock_gate.sv rtl/tpg_reset_sync.sv
  rtl/tpg_distributor.sv rtl/tpg_front.sv $wrappers/distributor_front.sv"
check_invariant slot_order 0 -G TEST_MODE=0 distributor_slots "$work/slot_order" $front_files \
  $wrappers/distributor_slots.sv
check_invariant slot_order_test_mode 0 -G TEST_MODE=1 distributor_slots "$work/slot_order_test_mode" $front_files \
  $wrappers/distributor_slots.sv
check_invariant slot_order_scan_bad 1 -G TEST_MODE=0 -G SCAN_EN=1 distributor_slots "$work/slot_order_scan_bad" \
  $front_files $wrappers/distributor_slots.sv
check_invariant slot_order_count_bad 1 -G TEST_MODE=0 -P $mutants/distributor_count_first_lost.patch \
  distributor_slots "$work/slot_order_count_bad" $front_files $wrappers/distributor_slots.sv
check mutant_96 0 -G TEST_MODE=0 -G FRAME_AT_WRAP=1 -o u_front.slot1 distributor_front \
  $mutants/front_slot_wrap_stuck.patch "$work/mutant_96" $front_files
check mutant_96_test_mode 0 -G TEST_MODE=1 -G FRAME_AT_WRAP=1 -o u_front.slot1 distributor_front \
  $mutants/front_slot_wrap_stuck.patch "$work/mutant_96_test_mode" $front_files
check front_bad 1 -G TEST_MODE=0 -G FRAME_AT_WRAP=1 -o u_front.slot1 distributor_front \
  $mutants/front_slot_wrap_always.patch "$work/front_bad" $front_files

echo "mutant_proofs: $passed passed, $failed failed"
[ $failed -eq 0 ]
