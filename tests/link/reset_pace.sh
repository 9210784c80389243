#!/usr/bin/env bash
# reset_pace run at one lane on the RTL and on the link copies with the pace check or the pacing broken
set -uo pipefail
cd "$(dirname "$0")/../.."

PACKAGE=${PACE_PACKAGE:-build/unit/lanes1/prd_pkg.sv}
SIMULATORS=${PACE_SIMULATORS:-sim}
BUILD=${PACE_BUILD:-build/link}
JOBS=${PACE_JOBS:-1}
VARIANTS="clean lookback pacing"

if ! grep -q '^ *localparam int LANES = 1;' "$PACKAGE"; then
  echo "FAIL: $PACKAGE is not a package of one lane"
  exit 1
fi

command_of() {
  make -s -f tools/sim.mk "sim-command-$1" BENCH_FILES="$2" BENCH_BUILD="$3"
}

# file list of a variant, with the one-lane package and any copied link ahead of rtl/
for variant in $VARIANTS; do
  folder=$BUILD/$variant
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ "$variant" = clean ]; then
    sed "s|^rtl/prd_pkg.sv\$|$PACKAGE|" tb/prd_tb.f > "$folder/files.f"
  else
    python3 tests/link/plant_pace_fault.py "$variant" "$folder/rtl" > /dev/null || exit 1
    sed -e "s|^rtl/prd_pkg.sv\$|$PACKAGE|" -e "s|^-y rtl\$|-y $folder/rtl\n-y rtl|" tb/prd_tb.f > "$folder/files.f"
  fi
  if ! grep -qx "$PACKAGE" "$folder/files.f"; then
    echo "FAIL $variant: tb/prd_tb.f names no rtl/prd_pkg.sv to replace"
    exit 1
  fi
done

# one build or run: step, variant and simulator
run_one() {
  local step=$1 variant=$2 simulator=$3
  local folder=$BUILD/$variant command
  if [ "$step" = build ]; then
    $(command_of VERILATOR_BUILD "$folder/files.f" "$folder") > "$folder/build.log" 2>&1
    echo "exit status $?" >> "$folder/build.log"
    return
  fi
  if [ "$simulator" = verilator ]; then
    command=$(command_of VERILATOR_RUN "$folder/files.f" "$folder")
  elif [ "$variant" = clean ]; then
    command=$(command_of SIM_RUN "$folder/files.f" "$folder")
  else
    command=$(command_of SIM_RUN_FIRST_ERROR "$folder/files.f" "$folder")
  fi
  $command +test=reset_pace > "$folder/$simulator.log" 2>&1
  echo "exit status $?" >> "$folder/$simulator.log"
}
export -f run_one command_of
export BUILD

if [[ " $SIMULATORS " == *" verilator "* ]]; then
  for variant in $VARIANTS; do
    echo "build $variant verilator"
  done | xargs -P "$JOBS" -L 1 bash -c 'run_one "$0" "$1" "$2"'
  for variant in $VARIANTS; do
    if ! grep -q '^exit status 0$' "$BUILD/$variant/build.log"; then
      echo "FAIL $variant verilator: build failed, see $BUILD/$variant/build.log"
      exit 1
    fi
  done
fi

for variant in $VARIANTS; do
  for simulator in $SIMULATORS; do
    echo "run $variant $simulator"
  done
done | xargs -P "$JOBS" -L 1 bash -c 'run_one "$0" "$1" "$2"'

# The RTL must pass every reset of the sweep, judged by the bench's own last
# BENCH line as in run_bench.sh. A copy is caught when the link's pace check
# fails, whatever else the bench says.
failed=0
for variant in $VARIANTS; do
  for simulator in $SIMULATORS; do
    log=$BUILD/$variant/$simulator.log
    last=$(grep -v '^- ' "$log" | grep 'BENCH' | tail -n 1)
    sweep=$(grep -m 1 '^[0-9]* core resets of' "$log")
    check=$(grep -m 1 'prd_link.sv:[0-9]*:.*correlated samples closer than CYCLES_PER_SAMPLE' "$log")
    if [ "$variant" = clean ]; then
      if [ "$last" = "BENCH PASS" ] && grep -q '^exit status 0$' "$log" && [ -n "$sweep" ] \
        && ! grep -q '^ERROR\|BENCH FAIL\|%Error' "$log"; then
        echo "pass   $variant $simulator: $sweep, BENCH PASS"
      else
        echo "FAIL   $variant $simulator: the RTL does not pass, $log"
        failed=1
      fi
    elif [ -n "$check" ] && ! grep -q '^exit status 0$' "$log"; then
      echo "caught $variant $simulator: $(echo "$check" | sed 's|^.*/prd_link.sv|prd_link.sv|' | cut -c1-160)"
    else
      echo "FAIL   $variant $simulator: the pace check did not fail, $log"
      failed=1
    fi
  done
done
exit $failed
