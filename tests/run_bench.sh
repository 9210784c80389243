#!/bin/bash
# Testbench runs in the simulator and in Verilator
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/run_bench.sh [--period NS] sim|verilator|both [RUN...]"
all_runs="workload trace reset_core reset_frame reset_apb reset_read apb errors r3 r4 r8 r10"

# core clock period, as the sign-off command passes it last
period=8
if [ "${1:-}" = --period ]; then
  period=${2:-}
  shift 2 || true
fi
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "$usage" >&2
  exit 2
fi

simulators=${1:-}
shift || true
runs=${*:-$all_runs}
case $simulators in
  sim) simulators="sim" ;;
  verilator) simulators="verilator" ;;
  both) simulators="sim verilator" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

command_of() {
  make -s -f tools/sim.mk "sim-command-$1"
}

# the run's plusargs as the design description gives them
plusargs_of() {
  python3 - "$1" <<'EOF'
import json, sys
runs = json.load(open("design.json"))["bench"]["plusargs"]
entry = [run for run in runs if run.split()[0] == "+test=" + sys.argv[1]]
print(entry[0] if entry else "+test=" + sys.argv[1])
EOF
}

logs=build/tb/logs/$period
mkdir -p "$logs"
failed=0

for simulator in $simulators; do
  if [ "$simulator" = verilator ]; then
    echo "building the Verilator model"
    if ! $(command_of VERILATOR_BUILD) > "$logs/verilator-build.log" 2>&1; then
      echo "Verilator build failed, see $logs/verilator-build.log"
      failed=1
      continue
    fi
    run_command=$(command_of VERILATOR_RUN)
  else
    run_command=$(command_of SIM_RUN)
  fi

  for run in $runs; do
    log=$logs/$simulator-$run.log
    start=$(date +%s.%N)
    $run_command $(plusargs_of "$run") +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Verilator adds its own report lines, which start with a dash, and the
    # simulator may add a summary of its warnings, so the bench's own last
    # line is the last line with the word BENCH.
    last=$(grep -v '^- ' "$log" | grep 'BENCH' | tail -n 1)
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
      result=pass
    else
      result=FAIL
      failed=1
    fi
    printf '%-10s %-6s %-11s %-5s %9s cycles %7.1f s\n' "$simulator" "$period" "$run" "$result" "${cycles:--}" "$seconds"
  done
done
exit $failed
