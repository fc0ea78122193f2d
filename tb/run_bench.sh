#!/usr/bin/env bash
# ============================================================================
# run_bench.sh                        Build the testbench and run its runs
# ============================================================================

# Usage: tb/run_bench.sh [RUN ...]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl=${BENCH_RTL:-rtl}
dut=${BENCH_DUT:-genipap_aqm}
period=${PERIOD_NS:-1.0}
jobs=${JOBS:-2}

runs=(
  "+test=workload"
  "+test=backpressure +seed=3"
  "+test=core_reset +seed=5"
  "+test=axil_reset +seed=7"
  "+test=both_resets +seed=11"
  "+test=errors"
  "+test=narrow"
  "+test=settings +seed=13"
  "+test=large"
  "+test=corner"
  "+test=extremes"
  "+test=registers"
)

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

selected=()
if [ $# -eq 0 ]; then
  selected=("${runs[@]}")
else
  for name in "$@"; do
    found=""
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "+test=$name" ]; then
        found=$run
      fi
    done
    if [ -z "$found" ]; then
      echo "unknown run: $name" >&2
      exit 2
    fi
    selected+=("$found")
  done
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build/logs"
cd "$root" || exit 2
if [ "${BENCH_NO_BUILD:-0}" != 1 ]; then
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
    --top-module genipap_aqm_tb -Mdir "$build/obj" -o genipap_aqm_tb "+define+AQM_DUT=$dut" \
    "$rtl"/*.sv tb/models/*.v tb/genipap_aqm_tb.sv tb/aqm_tb_*.sv \
    > "$build/logs/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    tail -n 30 "$build/logs/build.log"
    echo "build failed, see $build/logs/build.log"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
passed_runs=0
failed_runs=0
total_start=$(date +%s.%N)
for run in "${selected[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/genipap_aqm_tb" +verilator+quiet $run "+period_ns=$period" > "$log" 2>&1
  end=$(date +%s.%N)
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    failed=1
    failed_runs=$((failed_runs + 1))
  else
    passed_runs=$((passed_runs + 1))
  fi
done
total_end=$(date +%s.%N)
printf 'total %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
echo "bench: $passed_runs passed, $failed_runs failed"

exit $failed
