#!/bin/bash
# Build copy of the partition input with one mutation applied
set -eu
name=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)

mkdir -p "$out"
patch -s -F0 -o - "$root/rtl/prd_ant_input.sv" "$root/tests/formal/mutants/$name.patch" \
  | sed 's/\bprd_ant_input\b/prd_ant_input_mutant/' > "$out/prd_ant_input_mutant.sv.new"
mv "$out/prd_ant_input_mutant.sv.new" "$out/prd_ant_input_mutant.sv"
