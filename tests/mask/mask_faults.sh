#!/usr/bin/env bash
# Errors run on the RTL and on copies with the ANTENNA_MASK one cycle early or late
set -uo pipefail
cd "$(dirname "$0")/../.."

PERIODS=${MASK_PERIODS:-"8.0 6.666"}
SIMULATORS=${MASK_SIMULATORS:-verilator}
BUILD=${MASK_BUILD:-build/mask}
JOBS=${MASK_JOBS:-2}
VARIANTS="clean early late"

command_of() {
  make -s -f tools/sim.mk "sim-command-$1" BENCH_FILES="$2" BENCH_BUILD="$3"
}

# file list of a variant, with its copied RTL file found ahead of rtl/
for variant in $VARIANTS; do
  folder=$BUILD/$variant
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ "$variant" = clean ]; then
    cp tb/prd_tb.f "$folder/files.f"
  else
    python3 tests/mask/plant_mask_fault.py "$variant" "$folder/rtl" > /dev/null || exit 1
    sed "s|^-y rtl\$|-y $folder/rtl\n-y rtl|" tb/prd_tb.f > "$folder/files.f"
  fi
  if [[ " $SIMULATORS " == *" verilator "* ]]; then
    $(command_of VERILATOR_BUILD "$folder/files.f" "$folder") > "$folder/build.log" 2>&1 \
      || { echo "FAIL $variant: Verilator build, see $folder/build.log"; exit 1; }
  fi
done

# one errors run: variant, period and simulator
run_one() {
  local variant=$1 period=$2 simulator=$3
  local folder=$BUILD/$variant log=$BUILD/$variant/$simulator-$period.log command
  if [ "$simulator" = verilator ]; then
    command=$(command_of VERILATOR_RUN "$folder/files.f" "$folder")
  else
    command=$(command_of SIM_RUN "$folder/files.f" "$folder")
  fi
  $command +test=errors +period_ns="$period" > "$log" 2>&1
  echo "exit status $?" >> "$log"
}
export -f run_one command_of
export BUILD

for variant in $VARIANTS; do
  for period in $PERIODS; do
    for simulator in $SIMULATORS; do
      echo "$variant $period $simulator"
    done
  done
done | xargs -P "$JOBS" -L 1 bash -c 'run_one "$0" "$1" "$2"'

# The clean RTL must pass, judged by the bench's own last BENCH line as in
# run_bench.sh. A copy is caught when the bench placed every sample as planned
# and the run fails on the report words.
failed=0
for variant in $VARIANTS; do
  for period in $PERIODS; do
    for simulator in $SIMULATORS; do
      log=$BUILD/$variant/$simulator-$period.log
      placed=$(grep -c '^ANTENNA_MASK .* taken .* before apb_pready' "$log")
      misplaced=$(grep -c 'rose at .* ps\|taken in cycle .*, expected\|no pclk rise within\|rises after the start' "$log")
      words=$(grep -m 1 'ERROR .* errors: report word\|ERROR .* errors: .*outcome' "$log")
      last=$(grep -v '^- ' "$log" | grep 'BENCH' | tail -n 1)
      if [ "$variant" = clean ]; then
        if [ "$last" = "BENCH PASS" ] && grep -q '^exit status 0$' "$log" && ! grep -q '^ERROR\|BENCH FAIL\|%Error' "$log" \
          && [ "$placed" -eq 3 ]; then
          echo "pass   $variant $period $simulator: $(grep -c '^ANTENNA_MASK' "$log") mask writes placed, BENCH PASS"
        else
          echo "FAIL   $variant $period $simulator: the RTL does not pass, $log"
          failed=1
        fi
      elif grep -q 'BENCH FAIL' "$log" && [ "$placed" -eq 3 ] && [ "$misplaced" -eq 0 ] && [ -n "$words" ]; then
        echo "caught $variant $period $simulator: $(echo "$words" | cut -c1-120)"
      else
        echo "FAIL   $variant $period $simulator: not caught by the report words ($placed writes placed), $log"
        failed=1
      fi
    done
  done
done
exit $failed
