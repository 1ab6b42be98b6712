#!/bin/sh
# Module mutant proof
#
# Usage: scripts/module_mutant_proof.sh [-G NAME=VALUE]... [-o SIGNAL]... [-T SECONDS] MODULE PATCH WORK FILE...
# Proves MODULE of the RTL FILEs equal to its copy with PATCH applied, with Yosys and the sequential equivalence
# check of ABC (dsec), from a start in which every register and latch holds 0 and every input is free. -G sets a
# parameter of MODULE, -o adds a register inside MODULE (its name after flattening) to the compared outputs, and
# -T bounds the check (default 600 s).
# Exit 0 on a proof, 1 when the two differ, 2 when the check ends undecided.
set -eu

parameters=""
observed=""
budget=600
while getopts G:o:T: option; do
  case $option in
    G) parameters="$parameters -G $OPTARG" ;;
    o) observed="$observed w:$OPTARG" ;;
    T) budget=$OPTARG ;;
    *) echo "module_mutant_proof: unknown option" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

module=$1
patch=$2
work=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

# Apply the mutation to a copy of the RTL
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
for file in "$@"; do
  mkdir -p "$work/golden/$(dirname "$file")" "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/golden/$file"
  cp "$file" "$work/mutant/$file"
done
patch -s -d "$work/mutant" -p1 <"$patch" || { echo "module_mutant_proof: $patch does not apply"; exit 2; }

# Model every clock, latch and asynchronous reset on one global step
# clk2fflogic samples each clock like data, so a gated clock ticks only where its cell's latch lets it, and a
# reset may rise or fall between two clock edges. Every input, clocks and resets included, is free at every step.
expose=""
if [ -n "$observed" ]; then
  expose="expose$observed;"
fi
for side in golden mutant; do
  echo "module_mutant_proof: reading the $side $module"
  (cd "$work/$side" && TMPDIR=/tmp yosys -q -l ../$side.log -p "
    read_slang --top $module $parameters -j 1 --single-unit --ignore-timing --ignore-assertions $*
    proc; flatten; $expose opt_clean; memory
    clk2fflogic; opt_clean
    techmap; opt -fast; dffunmap; aigmap
    setundef -zero; setundef -init -zero
    write_aiger -zinit -map ../$side.map ../$side.aig" >/dev/null 2>&1) ||
    { echo "module_mutant_proof: Yosys failed, see $work/$side.log"; exit 2; }
done

# The two models must have the same ports in the same order
grep -E '^(input|output)' "$work/golden.map" >"$work/golden.ports"
grep -E '^(input|output)' "$work/mutant.map" >"$work/mutant.ports"
cmp -s "$work/golden.ports" "$work/mutant.ports" || { echo "module_mutant_proof: the ports differ"; exit 2; }
for signal in $observed; do
  grep -q " ${signal#w:}\$" "$work/golden.ports" || { echo "module_mutant_proof: ${signal#w:} not found"; exit 2; }
done

echo "module_mutant_proof: dsec on $(head -1 "$work/golden.aig" | cut -d' ' -f3) inputs," \
  "$(head -1 "$work/golden.aig" | cut -d' ' -f5) outputs and $(head -1 "$work/golden.aig" | cut -d' ' -f4) registers a side"
# dsec overruns its own bound in its later engines, so the bound is also kept from outside
(cd "$work" && timeout $((budget + 60)) yosys-abc -c "dsec -v -T $budget golden.aig mutant.aig" >dsec.log 2>&1) || true
tail -1 "$work/dsec.log"
seconds=$(($(date +%s) - start))

if grep -q 'Networks are equivalent' "$work/dsec.log"; then
  echo "module_mutant_proof: PROVED in $seconds s"
  exit 0
fi
if ! grep -q 'NOT EQUIVALENT' "$work/dsec.log"; then
  echo "module_mutant_proof: UNDECIDED after $seconds s"
  exit 2
fi

# Show a run that tells the two apart, found by random simulation or else by bounded model checking
for search in "sim -F 400 -W 32" "bmc3 -F 200 -T 120"; do
  (cd "$work" && timeout 300 yosys-abc -c "miter -n golden.aig mutant.aig; $search; write_cex -n cex.txt" \
    >search.log 2>&1) || true
  if [ -f "$work/cex.txt" ]; then
    break
  fi
done
if [ -f "$work/cex.txt" ]; then
  python3 "$here/mutant_proof/trace.py" "$work/cex.txt" "$work/golden.aig" "$work/mutant.aig" "$work/golden.map" ||
    echo "module_mutant_proof: no trace of the difference"
fi
echo "module_mutant_proof: NOT EQUIVALENT after $(($(date +%s) - start)) s"
exit 1
