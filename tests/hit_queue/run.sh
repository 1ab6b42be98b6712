#!/bin/bash
# Hit queue test on the design and on its mutants

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "hit-queue: no RTL folder ${1:-rtl}"; exit 1; }
cd "$root" || exit 1
build=build/checks/hit_queue
run_seconds=60
make_command=(${MAKE:-make} -s --no-print-directory -f Makefile -f tests/hit_queue/hit_queue.mk)

# Mutated copies that must fail: a name, a patch and the words of the check that must report it. The survivors of
# the sign-off's mutation run may fail on any check of the port, but not only on a situation not reached. The
# others show that each of the bench's remaining checks can fail.
copies=(
  "carry_new_inverted|tests/cases/mutants/hit_queue_carry_new_inverted.patch|"
  "prim_pointer_stuck|tests/cases/mutants/hit_queue_prim_pointer_stuck.patch|"
  "entry_6_mark_load|tests/cases/mutants/hit_queue_entry_6_mark_load.patch|"
  "follows_sent_stuck|tests/cases/mutants/hit_queue_follows_sent_stuck.patch|"
  "push_ignored|tests/cases/mutants/hit_queue_push_ignored.patch|"
  "no_hold|tests/hit_queue/no_hold.patch|while hit_ready was 0"
  "early_drop|tests/hit_queue/early_drop.patch|primitive dropped in cycle"
  "overfill|tests/hit_queue/overfill.patch|primitive accepted with"
  "unpushed_drop|tests/hit_queue/unpushed_drop.patch|drop with no primitive pushed"
  "extra_mark|tests/hit_queue/extra_mark.patch|the newest mark pushed before the beat"
  "stale_mark|tests/hit_queue/stale_mark.patch|takes the watermark back"
)
situations=("marks carried on a newly written primitive" "marks carried on the tail"
  "marks carried on a primitive written while the mark waited" "explicit marks into an empty queue"
  "marks replaced while waiting" "replaced marks written explicitly" "primitives dropped")
start_all=$(date +%s)

# Check that every mutated copy can be made from this RTL
for copy in "${copies[@]}"; do
    IFS='|' read -r name patch_file words <<<"$copy"
    if ! patch --dry-run --fuzz=0 -s "$rtl/tpg_hit_queue.sv" <"$patch_file" >/dev/null; then
        echo "hit-queue: FAILED, $patch_file does not apply to $rtl/tpg_hit_queue.sv"
        exit 1
    fi
done

# Build the test on RTL folder $2 into $build/$1, and run it into $build/$1/run.log. A failed build sets built to 0.
build_and_run() {
    local folder=$build/$1 source=$2 start status
    rm -f "$folder/run.log" && mkdir -p "$folder"
    built=0
    start=$(date +%s)
    echo "hit-queue: $1: building on $source"
    if ! "${make_command[@]}" hit-queue-build HIT_QUEUE_SOURCE="$source" HIT_QUEUE_OBJ="$folder/obj"; then
        echo "hit-queue: $1: build FAILED ($folder/obj.log)"
        return 1
    fi
    built=1
    echo "hit-queue: $1: built in $(( $(date +%s) - start )) s, running"
    start=$(date +%s)
    timeout $run_seconds "$folder/obj/Vtpg_hit_queue_tb" >"$folder/run.log" 2>&1
    status=$?
    [ $status -eq 124 ] && echo "hit-queue: $1: time-out after $run_seconds s"
    echo "hit-queue: $1: exit status $status after $(( $(date +%s) - start )) s ($folder/run.log)"
    return $status
}

# Read the count of a situation that a run printed
situation_count() {
    [ -f "$1" ] && sed -n "s/.*hit queue test: $2: \([0-9]*\)$/\1/p" "$1"
}

# Read the failure line of a run
failure() {
    [ -f "$1" ] && grep -m1 '^HIT QUEUE TEST FAIL' "$1"
}

failed=0

# Run on the design, which must pass and reach every situation
build_and_run design "$rtl"
status=$?
log=$build/design/run.log
grep '\] hit queue test: ' "$log" 2>/dev/null | sed 's/^/hit-queue: design: /'
missing=""
for situation in "${situations[@]}"; do
    count=$(situation_count "$log" "$situation")
    if [ $built -eq 1 ] && { [ -z "$count" ] || [ "$count" -eq 0 ]; }; then
        missing="$missing, $situation (${count:-not reported})"
    fi
done
if [ $built -eq 1 ] && [ $status -eq 0 ] && grep -q '^HIT QUEUE TEST PASS$' "$log" && [ -z "$(failure "$log")" ] &&
    [ -z "$missing" ]; then
    echo "hit-queue: design: PASS"
else
    echo "hit-queue: design: FAIL (built $built, exit status $status${missing:+, not reached$missing})"
    failure "$log" | sed 's/^/hit-queue: design: /'
    failed=1
fi

# Run on each mutated copy, which must fail on its check
for copy in "${copies[@]}"; do
    IFS='|' read -r name patch_file words <<<"$copy"
    rm -rf "$build/$name/rtl" && mkdir -p "$build/$name" && cp -r "$rtl" "$build/$name/rtl" || exit 1
    echo "hit-queue: $name: applying $patch_file to a copy in $build/$name/rtl"
    patch --fuzz=0 -s --no-backup-if-mismatch "$build/$name/rtl/tpg_hit_queue.sv" <"$patch_file" || exit 1
    build_and_run "$name" "$build/$name/rtl"
    status=$?
    log=$build/$name/run.log
    line=$(failure "$log")
    if [ -n "$words" ]; then
        reported=$(grep -m1 "^ERROR .*$words" "$log" 2>/dev/null)
    else
        reported=$(echo "$line" | grep -v 'the first: a situation was not reached\|watchdog')
    fi
    if [ $built -eq 1 ] && [ $status -ne 0 ] && [ $status -ne 124 ] && [ -n "$line" ] && [ -n "$reported" ]; then
        echo "hit-queue: $name: FAIL as it must"
        echo "$reported" | sed "s/^/hit-queue: $name: /"
    else
        echo "hit-queue: $name: not the failure that it must give (built $built, exit status $status${words:+, no error on \"$words\"})"
        [ -n "$line" ] && echo "$line" | sed "s/^/hit-queue: $name: /"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "hit-queue: FAILED after $(( $(date +%s) - start_all )) s"
    exit 1
fi
echo "hit-queue: PASSED after $(( $(date +%s) - start_all )) s"
