#!/bin/sh
# Invariant proof
#
# Usage: scripts/mutant_proof/invariant_proof.sh [-G NAME=VALUE]... [-P PATCH] [-T SECONDS] MODULE WORK FILE...
# Exit 0 when every output of MODULE stays 0, 1 when one rises, 2 when undecided.
set -eu

parameters=""
patch_file=""
budget=600
while getopts G:P:T: option; do
  case $option in
    G) parameters="$parameters -G $OPTARG" ;;
    P) patch_file=$OPTARG ;;
    T) budget=$OPTARG ;;
    *) echo "invariant_proof: unknown option" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

module=$1
work=$2
shift 2
start=$(date +%s)

# Copy the RTL and apply the patch, if one is given
rm -rf "$work"
mkdir -p "$work/design"
for file in "$@"; do
  mkdir -p "$work/design/$(dirname "$file")"
  cp "$file" "$work/design/$file"
done
if [ -n "$patch_file" ]; then
  patch -s -d "$work/design" -p1 <"$patch_file" || { echo "invariant_proof: $patch_file does not apply"; exit 2; }
fi

# Model every clock, latch and asynchronous reset on one global step, as the mutant proofs do
echo "invariant_proof: reading $module"
(cd "$work/design" && TMPDIR=/tmp yosys -q -l ../design.log -p "
  read_slang --top $module $parameters -j 1 --single-unit --ignore-timing --ignore-assertions $*
  proc; flatten; opt_clean; memory
  clk2fflogic; opt_clean
  techmap; opt -fast; dffunmap; aigmap
  setundef -zero; setundef -init -zero
  write_aiger -zinit -map ../design.map ../design.aig" >/dev/null 2>&1) ||
  { echo "invariant_proof: Yosys failed, see $work/design.log"; exit 2; }
outputs=$(grep -c '^output' "$work/design.map" || true)
if [ "$outputs" -eq 0 ]; then
  echo "invariant_proof: $module has no output"
  exit 2
fi
echo "invariant_proof: $(head -1 "$work/design.aig" | cut -d' ' -f4) registers, $outputs outputs that must stay 0"

# Check the first steps from the start, then the induction step over two steps
# Induction is tried before a long search because the search grows slowly with the free inputs.
(cd "$work" && timeout 600 yosys-abc -c "read design.aig; bmc3 -F 8" >base.log 2>&1) || true
tail -1 "$work/base.log"
if grep -q 'asserted in frame' "$work/base.log"; then
  echo "invariant_proof: FAILED, an output rises from the start, after $(($(date +%s) - start)) s"
  exit 1
fi
if ! grep -q 'No output asserted in 8 frames' "$work/base.log"; then
  echo "invariant_proof: UNDECIDED, the first steps were not checked, after $(($(date +%s) - start)) s"
  exit 2
fi
(cd "$work" && timeout 600 yosys-abc -c "read design.aig; ind -F 2" >induction.log 2>&1) || true
tail -1 "$work/induction.log"
if grep -q 'Networks are equivalent' "$work/induction.log"; then
  echo "invariant_proof: PROVED in $(($(date +%s) - start)) s"
  exit 0
fi

# Look for a run that raises an output, since the induction step failed
(cd "$work" && timeout $((budget + 60)) yosys-abc -c "read design.aig; bmc3 -F 400 -T $budget" >search.log 2>&1) || true
tail -1 "$work/search.log"
if grep -q 'asserted in frame' "$work/search.log"; then
  echo "invariant_proof: FAILED, an output rises in the run above, after $(($(date +%s) - start)) s"
  exit 1
fi
echo "invariant_proof: UNDECIDED after $(($(date +%s) - start)) s"
exit 2
