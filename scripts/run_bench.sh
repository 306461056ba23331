#!/usr/bin/env bash
# Top-level testbench runs

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

build="${BENCH_BUILD:-build/tb/verilator}"
threads=1
jobs=4
period_ns=0.889
cell_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
cell_models=("$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

runs=(
  "+test=subframe_major"
  "+test=pixel_major"
  "+test=backpressure +seed=7"
  "+test=config"
  "+test=vote"
  "+test=status"
  "+test=resets"
  "+test=bist"
  "+test=tap"
  "+test=virus"
  "+test=capture"
)

# keep only the runs named on the command line, if any
if [ $# -gt 0 ]; then
  chosen=()
  for entry in "${runs[@]}"; do
    for wanted in "$@"; do
      [[ "$entry" == "+test=$wanted"* ]] && chosen+=("$entry")
    done
  done
  if [ ${#chosen[@]} -eq 0 ]; then
    echo "run_bench: no run matches: $*" >&2
    exit 1
  fi
  runs=("${chosen[@]}")
fi

elapsed() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

# collect sources: package and models first, then the RTL, then the bench
sources=(rtl/dfu_pkg.sv rtl/models/dfu_fault_pkg.sv rtl/models/fakeregfile_128x64.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dfu_pkg.sv ] || sources+=("$file")
done
sources+=(tb/*.sv)

for model in "${cell_models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "run_bench: kit cell model $model not found" >&2
    exit 1
  fi
done

# build
echo "run_bench: building dfu_tb in $build"
mkdir -p "$build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --threads "$threads" -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module dfu_tb -Mdir "$build" -o dfu_tb \
    "${sources[@]}" "${cell_models[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "run_bench: build failed"
  exit 1
fi
echo "run_bench: built in $(elapsed "$start") s"

# run each entry from the project root
passed=0
failed=0
all_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name="$(echo "$entry" | sed 's/^+//; s/ +/,/g')"
  log="$build/$(echo "$name" | tr '=,' '__').log"
  echo "run_bench: running $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/dfu_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(elapsed "$start")
  figures="$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)"
  last="$(grep -vE '^(- |FIGURE )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'run_bench: %-28s PASS %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'run_bench: %-28s FAIL %6.1f s  %s\n' "$name" "$seconds" "$figures"
    grep -m 5 -E 'BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "run_bench: all runs $(elapsed "$all_start") s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
