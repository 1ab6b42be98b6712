#!/bin/bash
# Rated load tests with and without the drain and queue mends, and the saturation of HITDROP, MISMATCH, REALIGN and
# MERGEDROP, each also with a count that stops short

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "rated-load: no RTL folder ${1:-rtl}"; exit 1; }
cd "$root" || exit 1
build=build/checks/rated_load
# Copies of the RTL that the runs must catch: the build's name, its patch, and the RTL file that the patch changes
copies=(
  "drain_undone tests/rated_load/drain_undone.patch tpg_merge_store.sv"
  "queue_undone tests/rated_load/queue_undone.patch tpg_hit_queue.sv"
  "hitdrop_short tests/rated_load/hitdrop_short.patch tpg_config.sv"
  "mismatch_short tests/rated_load/mismatch_short.patch tpg_regfile.sv"
  "realign_short tests/rated_load/realign_short.patch tpg_regfile.sv"
  "mergedrop_short tests/rated_load/mergedrop_short.patch tpg_regfile.sv"
)
run_seconds=120
extra_taps=${RATED_LOAD_EXTRA_TAPS-5}
make_command=(${MAKE:-make} -s --no-print-directory -f Makefile -f tests/rated_load/rated_load.mk)
start_all=$(date +%s)

# Runs of each build: a name and the testbench's arguments
runs=(
  "drain +test=drain +frames=1200"
  "parity +test=parity +frames=400"
  "queue0 +test=queue +partition=0"
  "queue1 +test=queue +partition=1"
  "queue2 +test=queue +partition=2"
  "queue3 +test=queue +partition=3"
  "stall100 +test=stall +stall_frames=100"
  "stall1000 +test=stall +stall_frames=1000"
  "stall4431 +test=stall +stall_frames=4431"
  "saturate +test=saturate"
  "mismatch +test=mismatch"
  "realign +test=realign"
  "mergedrop100 +test=mergedrop +stall_frames=100"
  "mergedrop +test=mergedrop +stall_frames=1200 +past_limit"
)

# Check that every copy can be made from this RTL
for copy in "${copies[@]}"; do
    read -r name patch_file target <<<"$copy"
    if ! patch --dry-run --fuzz=0 -s "$rtl/$target" <"$patch_file" >/dev/null; then
        echo "rated-load: FAILED, $patch_file does not apply to $rtl/$target"
        exit 1
    fi
done
own_taps=$(sed -n 's/.*REG_WIRE_TAPS = \([0-9]*\);.*/\1/p' "$rtl/tpg_pkg.sv")
if [ -z "$own_taps" ]; then
    echo "rated-load: FAILED, no REG_WIRE_TAPS in $rtl/tpg_pkg.sv"
    exit 1
fi

# What a run must give on a build: PASS, or a FAIL that names the check the build targets. Other runs of the
# builds without a mend are reported only, but they must still end with a result.
wanted() {
    case "$1:$2" in
        mended*:*) echo "PASS" ;;
        drain_undone*:drain | drain_undone*:parity) echo "idle cycles while late" ;;
        queue_undone*:queue*) echo "HITDROP" ;;
        hitdrop_short*:saturate) echo "HITDROP 65534 of partition" ;;
        mismatch_short*:mismatch) echo "MISMATCH 65534 after 65535 events" ;;
        realign_short*:realign) echo "REALIGN 65534 after 65535 events" ;;
        mergedrop_short*:mergedrop) echo "MERGEDROP 65534 with" ;;
        *) echo "" ;;
    esac
}

# Make the RTL folder of build $1 with $2 wire taps: the given RTL, or a copy with a mend undone, a short count or
# the taps changed
make_source() {
    local name=$1 taps=$2 folder=$build/$1/rtl copy copy_name patch_file target applied=no
    if [ "$name" = mended ] && [ "$taps" = "$own_taps" ]; then
        source=$rtl
        return 0
    fi
    rm -rf "$folder" && mkdir -p "$build/$name" && cp -r "$rtl" "$folder" || return 1
    for copy in "${copies[@]}"; do
        read -r copy_name patch_file target <<<"$copy"
        if [ "${name%_taps*}" = "$copy_name" ]; then
            echo "rated-load: $name: applying $patch_file to a copy in $folder"
            patch --fuzz=0 -s --no-backup-if-mismatch "$folder/$target" <"$patch_file" || return 1
            applied=yes
        fi
    done
    if [ "${name%_taps*}" != mended ] && [ "$applied" != yes ]; then
        echo "rated-load: $name: no patch of that name"
        return 1
    fi
    if [ "$taps" != "$own_taps" ]; then
        sed -i "s/REG_WIRE_TAPS = [0-9]*;/REG_WIRE_TAPS = $taps;/" "$folder/tpg_pkg.sv"
        grep -q "REG_WIRE_TAPS = $taps;" "$folder/tpg_pkg.sv" || return 1
    fi
    source=$folder
}

failed=0
checked=0

# Build one variant and run every run on it
check_build() {
    local name=$1 taps=$2 folder=$build/$1 start status log result want entry run arguments
    echo "rated-load: $name: building with $taps wire taps"
    start=$(date +%s)
    if ! make_source "$name" "$taps"; then
        echo "rated-load: $name: FAILED, the RTL copy could not be made"
        failed=$((failed + 1))
        return
    fi
    mkdir -p "$folder"
    if ! "${make_command[@]}" rated-load-build RATED_LOAD_SOURCE="$source" RATED_LOAD_OBJ="$folder/obj"; then
        echo "rated-load: $name: build FAILED ($folder/obj.log)"
        failed=$((failed + 1))
        return
    fi
    echo "rated-load: $name: built on $source in $(( $(date +%s) - start )) s"

    for entry in "${runs[@]}"; do
        run=${entry%% *}
        arguments=${entry#* }
        log=$folder/$run.log
        want=$(wanted "$name" "$run")
        start=$(date +%s)
        rm -f "$log"
        timeout $run_seconds "$folder/obj/Vtpg_rated_load_tb" $arguments >"$log" 2>&1
        status=$?
        grep '^rated load: ' "$log" | sed "s/^rated load: /rated-load: $name: /"
        result=$(grep '^RATED LOAD RESULT ' "$log")
        checked=$((checked + 1))

        # A run that timed out, crashed or gave no single result is a failure, whatever the build
        if [ $status -ne 0 ] || [ "$(grep -c '^RATED LOAD RESULT ' "$log")" -ne 1 ] || [[ "$result" == *watchdog* ]]; then
            [ $status -eq 124 ] && echo "rated-load: $name: $run: time-out after $run_seconds s"
            echo "rated-load: $name: $run: FAILED to run (exit status $status, ${result:-no result}, $log)"
            failed=$((failed + 1))
            continue
        fi
        result=${result#RATED LOAD RESULT }
        if [ "$want" = PASS ]; then
            if [[ "$result" == *" PASS" ]]; then
                echo "rated-load: $name: $run: PASS in $(( $(date +%s) - start )) s"
            else
                echo "rated-load: $name: $run: FAILED: $result"
                failed=$((failed + 1))
            fi
        elif [ -n "$want" ]; then
            if [[ "$result" == *" FAIL "* ]] && [[ "$result" == *"$want"* ]]; then
                echo "rated-load: $name: $run: FAIL as it must ($result)"
            else
                echo "rated-load: $name: $run: not the failure that it must give ($want): $result"
                failed=$((failed + 1))
            fi
        else
            echo "rated-load: $name: $run: reported only: $result"
        fi
    done
}

rm -rf "$build" && mkdir -p "$build"
check_build mended "$own_taps"
check_build drain_undone "$own_taps"
check_build queue_undone "$own_taps"
check_build hitdrop_short "$own_taps"
check_build mismatch_short "$own_taps"
check_build realign_short "$own_taps"
check_build mergedrop_short "$own_taps"
if [ -n "$extra_taps" ] && [ "$extra_taps" != "$own_taps" ]; then
    check_build mended_taps$extra_taps "$extra_taps"
    check_build drain_undone_taps$extra_taps "$extra_taps"
    check_build queue_undone_taps$extra_taps "$extra_taps"
fi

echo "rated-load: $checked runs in $(( $(date +%s) - start_all )) s, $failed not as they must be"
if [ $failed -ne 0 ] || [ $checked -eq 0 ]; then
    echo "rated-load: FAILED"
    exit 1
fi
echo "rated-load: PASSED"
