#!/bin/sh
# Module mutant proof
#
# Usage: scripts/module_mutant_proof.sh MODULE PATCH WORK FILE...
# Proves MODULE of the RTL FILEs equal to its copy with PATCH applied, from a start of zeros with every input free,
# with Yosys and the sequential equivalence check of ABC (dsec). Exit 0 only on a proof.
set -eu

module=$1
patch=$2
work=$3
shift 3

# Apply the mutation to a copy of the RTL
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
for file in "$@"; do
  mkdir -p "$work/golden/$(dirname "$file")" "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/golden/$file"
  cp "$file" "$work/mutant/$file"
done
patch -s -d "$work/mutant" -p1 <"$patch"

# Write each side as an AIGER model with zero initial state
for side in golden mutant; do
  echo "module_mutant_proof: reading the $side $module"
  (cd "$work/$side" && TMPDIR=/tmp yosys -q -l ../$side.log -p "
    read_slang --top $module -j 1 --single-unit --ignore-timing --ignore-assertions $*
    proc; flatten; async2sync; opt_clean
    techmap; opt -fast; dffunmap; aigmap
    setundef -zero; setundef -init -zero
    write_aiger -zinit -map ../$side.map ../$side.aig")
done

# The two models must have the same ports in the same order
grep -E '^(input|output)' "$work/golden.map" >"$work/golden.ports"
grep -E '^(input|output)' "$work/mutant.map" >"$work/mutant.ports"
cmp -s "$work/golden.ports" "$work/mutant.ports" || { echo "module_mutant_proof: the ports differ"; exit 1; }

echo "module_mutant_proof: dsec on $(grep -c '^input' "$work/golden.ports") inputs and $(grep -c '^output' "$work/golden.ports") outputs"
yosys-abc -c "dsec -v $work/golden.aig $work/mutant.aig" | tee "$work/dsec.log"
if grep -q 'Networks are equivalent' "$work/dsec.log"; then
  echo "module_mutant_proof: PROVED"
else
  echo "module_mutant_proof: NOT PROVED"
  exit 1
fi
