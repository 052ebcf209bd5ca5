#!/usr/bin/env bash
# Builds the top-level testbench with Verilator, runs every test there and in Poppy.
# Usage: tools/bench.sh [WAYS] [verilator|poppy|both] [TEST ...]
set -u

ways=${1:-16}
which=${2:-both}
shift $(( $# > 2 ? 2 : $# ))

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench/ways$ways
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=idle"
  "+test=fence"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both"
  "+test=ecc"
  "+test=protocol"
  "+test=apb"
  "+test=phases"
  "+test=slots"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=${name/,/ +}")
  done
fi

failures=0

# A run passes when its last line of its own is BENCH PASS and nothing failed
judge() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    return 1
  fi
  return 0
}

if [ "$which" != poppy ]; then
  echo "verilator: building for WAYS=$ways"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
      +define+DIR_WAYS=$ways -f tb/files.f --top-module ailanthus_dir_tb \
      -Mdir "$out/verilator" > "$out/verilator_build.log" 2>&1; then
    tail -n 20 "$out/verilator_build.log"
    echo "verilator: build failed"
    exit 1
  fi
  total_start=$(date +%s.%N)
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log="$out/verilator_$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/verilator/Vailanthus_dir_tb" $run +period_ns=0.8333 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if judge "$log" "$status"; then
      printf "verilator  %-24s PASS %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      printf "verilator  %-24s FAIL %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-200)"
      failures=$((failures + 1))
    fi
  done
  printf "verilator  all runs %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
fi

if [ "$which" != verilator ]; then
  seed=1
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log="$out/poppy_$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    poppy sim -f tb/files.f --top ailanthus_dir_tb --timescale 1ns/1ps +define+DIR_WAYS=$ways \
      --seed $seed --threads 1 $run +period_ns=0.8333 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if judge "$log" "$status"; then
      printf "poppy      %-24s PASS %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      printf "poppy      %-24s FAIL %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|error' "$log" | cut -c1-200)"
      failures=$((failures + 1))
    fi
    seed=$((seed + 1))
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "bench: $failures runs failed"
  exit 1
fi
echo "bench: every run passed"
