#!/usr/bin/env bash
# Power logic unit tests: build, run and judge
set -euo pipefail

VERILATOR=${VERILATOR:-verilator}
BUILD=${POWER_BUILD:-build/unit/power}
SEEDS=${POWER_SEEDS:-"1 2"}
PERIODS=${POWER_PERIODS:-8.0}
LIBRARY=$PDK_ROOT/ihp-sg13g2/libs.ref
RELEASE=tests/unit/release_1_3

# bench, mode, fault and the line that must show it
FAULTS=(
  "ant plain owner_early ERROR cycle .* tone bank"
  "ant plain owner_next ERROR cycle .* tone bank"
  "combine plain gate_first_batch ERROR cycle .* gate closed with a valid beat"
  "combine plain gate_never_closes ERROR cycle .* gate does not close"
  "ant checks owner_early lane ownership changed inside a burst"
  "ant checks owner_extra lane ownership .* of a burst whose flush writes"
  "ant checks phase_hold tone .* phase .* expected"
  "ant checks twiddle_late tone .* twiddle .* expected"
  "ant checks term_early tone .* term .* expected"
  "ant checks sum_stage tone .* sum .* expected"
  "ant checks tone_stage out of step with the accumulate stage"
  "ant checks bank_group gate closed in the cycle after a read"
  "ant checks bank_data bank read data .* the macro gave"
  "ant checks flush_block flush increments .* expected"
  "combine checks gate_enable_beat combiner pipeline gate closed with a readout beat"
  "combine checks gate_never_closes combiner pipeline gate enable 1 with 0 readouts outstanding"
)

usage="usage: power_test.sh run ant|combine | fault ant|combine checks|plain FAULT PATTERN | faults | bench [RUN...]"
command=${1:-}

# A plain build leaves out tb/prd_tb_power.sv and the RTL's own assertions, so
# that only the bench's comparison can catch a planted fault.

if [ "$command" = faults ]; then
  mkdir -p "$BUILD"
  printf '%s\n' "${FAULTS[@]}" | xargs -d '\n' -n 1 -P "${POWER_JOBS:-2}" "$0" row > "$BUILD/faults.log" 2>&1 || true
  sort "$BUILD/faults.log"
  if [ "$(grep -c '^caught' "$BUILD/faults.log")" -eq "${#FAULTS[@]}" ] && ! grep -qv '^caught' "$BUILD/faults.log"; then
    echo "PASS every one of ${#FAULTS[@]} planted faults caught"
    exit 0
  fi
  echo "FAIL planted faults not all caught"
  exit 1
fi

# The sign-off command does not take a bench file that binds into the design,
# so the testbench runs here with the checks, built as the sign-off command
# builds it and judged by the same rule: last line BENCH PASS and no error.
if [ "$command" = bench ]; then
  shift
  folder=$BUILD/bench
  mkdir -p "$folder"
  if [ -n "${POWER_BENCH_FAULT:-}" ]; then
    python3 tests/unit/plant_fault.py "$POWER_BENCH_FAULT" "$folder/rtl"
    sed "s|^-y rtl\$|-y $folder/rtl\n-y rtl|" tb/prd_tb.f > "$folder/files.f"
  else
    cp tb/prd_tb.f "$folder/files.f"
  fi
  "$VERILATOR" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    --timescale 1ns/1ps -f "$folder/files.f" tb/prd_tb_power.sv --top-module prd_tb -Mdir "$folder/obj" \
    > "$folder/build.log" 2>&1 || { grep -m 20 '%Error' "$folder/build.log"; exit 1; }
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$folder/runs.txt"
  if [ $# -gt 0 ]; then
    printf '+test=%s\n' "$@" > "$folder/runs.txt"
  fi
  # every run at every period, the period first on each line
  for period in $PERIODS; do
    sed "s/^/$period /" "$folder/runs.txt"
  done > "$folder/period_runs.txt"
  # shellcheck disable=SC2016
  xargs -d '\n' -P "${POWER_JOBS:-4}" -I {} bash -c '
    period=${1%% *}; plusargs=${1#* }
    name=$(echo "$plusargs" | tr -d "+" | tr " " ","); log=$2/$period-$name.log; start=$EPOCHREALTIME
    # shellcheck disable=SC2086
    $2/obj/Vprd_tb $plusargs +period_ns=$period > "$log" 2>&1
    seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
    if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "pass $period $name $seconds s"
    else
      echo "FAIL $period $name $seconds s: $(grep -m 1 "%Error\|BENCH FAIL\|ERROR" "$log" | cut -c1-200)"
    fi' _ {} "$folder" < "$folder/period_runs.txt" | sort -k2,3 | tee "$folder/result.txt"
  for period in $PERIODS; do
    awk -v period="$period" '$2 == period { total += $4 } END { printf "%.1f s of runs in all at %s ns\n", total, period }' \
      "$folder/result.txt"
  done
  ! grep -q '^FAIL' "$folder/result.txt"
  exit
fi

# one row of the table
if [ "$command" = row ]; then
  read -r bench mode fault pattern <<< "$2"
  exec "$0" fault "$bench" "$mode" "$fault" "$pattern"
fi

bench=${2:-}

case $bench in
  ant)
    top=prd_ant_compare_tb
    plusargs=${POWER_ANT_PLUSARGS:-+bursts=6000}
    rtl="rtl/prd_pkg.sv rtl/kit/ihp/prd_clkgate.sv rtl/kit/ihp/prd_sram_1p512x32.sv rtl/prd_ant_input.sv
         rtl/prd_lane.sv rtl/prd_flush.sv rtl/prd_diff.sv rtl/prd_bank_arb.sv rtl/prd_readout.sv rtl/prd_ant.sv"
    reference="prd_pkg prd_clkgate prd_sram_1p512x32 prd_ant_input prd_lane prd_flush prd_diff prd_bank_arb prd_readout prd_ant"
    models="sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    ;;
  combine)
    top=prd_combine_gate_tb
    plusargs=${POWER_COMBINE_PLUSARGS:-+batches=2000}
    rtl="rtl/prd_pkg.sv rtl/kit/ihp/prd_clkgate.sv rtl/kit/ihp/prd_sram_2p256x32.sv rtl/prd_cordic.sv
         rtl/prd_combine.sv rtl/prd_report.sv"
    reference="prd_pkg prd_clkgate prd_cordic prd_combine"
    models="sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

# build FOLDER MODE [FAULT]
build() {
  local folder=$1 mode=$2 fault=${3:-}
  local sources="" options=()

  mkdir -p "$folder"
  if [ -n "$fault" ]; then
    python3 tests/unit/plant_fault.py "$fault" "$folder/rtl"
    local replaced
    replaced=$(python3 tests/unit/plant_fault.py --source "$fault" x)
    rtl=${rtl/$replaced/$folder/rtl/$(basename "$replaced")}
  fi
  sources="$rtl"
  for name in $reference; do
    sources="$sources $RELEASE/${name}_r13.sv"
  done
  if [ "$mode" = checks ]; then
    sources="$sources tb/prd_tb_power.sv"
  else
    options+=(--no-assert)
  fi
  sources="$sources tests/unit/$top.sv"
  for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v $models; do
    options+=(-v "$LIBRARY/$model")
  done

  # shellcheck disable=SC2086
  "$VERILATOR" --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
    --timescale 1ns/1ps --top-module "$top" "${options[@]}" -Mdir "$folder/obj" -o "$top" $sources \
    > "$folder/build.log" 2>&1 || { grep -m 20 '%Error' "$folder/build.log"; return 1; }
}

case $command in
  run)
    folder=$BUILD/$bench
    build "$folder" checks
    status=0
    for seed in $SEEDS; do
      log=$folder/seed$seed.log
      start=$EPOCHREALTIME
      # shellcheck disable=SC2086
      "$folder/obj/$top" +seed=$seed +period_ns=${PERIODS%% *} $plusargs > "$log" 2>&1 || true
      seconds=$(awk "BEGIN { print $EPOCHREALTIME - $start }")
      if grep -q '^PASS' "$log"; then
        printf '%s (%.1f s)\n' "$(grep -h '^PASS' "$log")" "$seconds"
      else
        echo "FAIL $top seed $seed, $log ends with"
        tail -4 "$log"
        status=1
      fi
    done
    exit $status
    ;;

  fault)
    mode=$3
    fault=$4
    pattern=$5
    folder=$BUILD/fault/$bench-$mode-$fault
    build "$folder" "$mode" "$fault"
    seed=${SEEDS%% *}
    for period in $PERIODS; do
      log=$folder/run-$period.log
      # shellcheck disable=SC2086
      "$folder/obj/$top" +seed=$seed +period_ns=$period ${POWER_FAULT_PLUSARGS:-$plusargs} > "$log" 2>&1 || true
      if grep -q '^PASS' "$log"; then
        echo "FAIL fault $fault ($bench, $mode, $period ns): the bench passed"
        exit 1
      elif ! grep -m 1 -E "$pattern" "$log" > "$folder/seen-$period.txt"; then
        echo "FAIL fault $fault ($bench, $mode, $period ns): no line matches '$pattern', $log ends with"
        tail -4 "$log"
        exit 1
      fi
    done
    echo "caught fault $fault ($bench, $mode) at $PERIODS ns: $(cut -c1-160 "$folder/seen-${PERIODS%% *}.txt")"
    ;;
esac
