#!/bin/bash
# Build copy of one module with one mutation applied
# usage: tests/formal/mutant_copy.sh NAME OUT [MODULE]
set -euo pipefail
name=$1
out=$2
module=${3:-prd_ant_input}
root=$(cd "$(dirname "$0")/../.." && pwd)

mkdir -p "$out"
patch -s -F0 -o - "$root/rtl/$module.sv" "$root/tests/formal/mutants/$name.patch" \
  | sed "s/\\b$module\\b/${module}_mutant/" > "$out/${module}_mutant.sv.new"
if cmp -s <(sed "s/\\b$module\\b/${module}_mutant/" "$root/rtl/$module.sv") "$out/${module}_mutant.sv.new"; then
  echo "mutant_copy: $name changes nothing in $module"
  exit 1
fi
mv "$out/${module}_mutant.sv.new" "$out/${module}_mutant.sv"
