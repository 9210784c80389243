#!/bin/bash
# Prove a register file mutant equal to the RTL at every output and register
# usage: tests/formal/mutant_equiv.sh NAME SED_EXPRESSION WIRE [differs]
# The mutant is prd_regs with SED_EXPRESSION applied, and WIRE is the mutated
# wire, the only one that may differ. With 'differs' the proof must find
# unproven points instead, as it must for a planted mutant that matters.
set -eu
cd "$(dirname "$0")/../.."
name=$1
edit=$2
wire=$3
expect=${4:-equal}
out=build/formal/$name
mkdir -p "$out"

sed "s/^module prd_regs\$/module prd_regs_mutant/; $edit" rtl/prd_regs.sv > "$out/prd_regs_mutant.sv"
if cmp -s <(sed 's/^module prd_regs$/module prd_regs_mutant/' rtl/prd_regs.sv) "$out/prd_regs_mutant.sv"; then
  echo "$name: the edit changes nothing in rtl/prd_regs.sv"
  exit 1
fi
echo "$wire" > "$out/blacklist"

cat > "$out/equiv.ys" <<SCRIPT
read_slang --ignore-assertions --top prd_regs --top prd_regs_mutant rtl/prd_pkg.sv tests/formal/prd_kit_formal.sv rtl/prd_regs.sv $out/prd_regs_mutant.sv
proc
setattr -mod -set top 1 prd_regs_mutant
flatten -nocleanup
opt_clean
async2sync
equiv_make -blacklist $out/blacklist prd_regs prd_regs_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT

status=0
yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1 || status=$?
proven=$(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$out/equiv.log" | tail -1)
if [ -z "$proven" ]; then
  echo "$name: no equivalence status, see $out/equiv.log"
  exit 1
fi
unproven=$(echo "$proven" | awk '{print $8}')
echo "$name: $proven"
if [ "$expect" = equal ] && [ "$status" -eq 0 ] && [ "$unproven" -eq 0 ]; then
  echo "$name: equal to the RTL"
elif [ "$expect" = differs ] && [ "$status" -ne 0 ] && [ "$unproven" -gt 0 ]; then
  echo "$name: differs from the RTL, as expected"
else
  echo "$name: expected $expect, see $out/equiv.log"
  exit 1
fi
