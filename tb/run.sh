#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every test from the project root.
# usage: tb/run.sh [test ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

source tb/files.sh
files+=(tb/*.sv)

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module teulon_rxb_tb -Mdir "$build/obj" -o teulon_rxb_tb "${files[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# the first twelve are the sign-off bench's runs, and shift_power is the shift power workload
runs=("test=workload seed=1" "test=latency seed=2" "test=ordering seed=3" "test=credits seed=4"
      "test=stall_burst seed=5" "test=np_stream seed=6" "test=malformed seed=7" "test=resets seed=8"
      "test=regs seed=9" "test=shift seed=10" "test=slow_path seed=11"
      "test=routes seed=12" "test=shift_power seed=13")
if (( $# > 0 )); then
  selected=()
  for test in "$@"; do
    for run in "${runs[@]}"; do
      [[ "$run" == "test=$test "* ]] && selected+=("$run")
    done
  done
  runs=("${selected[@]}")
fi

status=0
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#test=}
  args=()
  for word in $run; do args+=("+$word"); done
  start=$(date +%s.%N)
  "$build/obj/teulon_rxb_tb" "${args[@]}" +period_ns=1 > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$build/$name.log" | tail -1)
  verdict=$(grep -m1 '^BENCH FAIL' "$build/$name.log" || echo "$last")
  printf '%-12s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  [[ "$last" == "BENCH PASS" ]] || status=1
done
exit $status
