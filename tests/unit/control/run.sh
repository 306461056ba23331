#!/bin/bash
# Control path smoke test at both lane counts
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control/unit
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=("$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
sources=(
  "$root"/rtl/dfu_pkg.sv
  "$root"/rtl/models/dfu_fault_pkg.sv
  "$root"/rtl/models/fakeregfile_128x64.sv
)
for file in "$root"/rtl/dfu_*.sv; do
  [ "$file" != "$root/rtl/dfu_pkg.sv" ] && sources+=("$file")
done
sources+=("$root"/rtl/guillemot_dfu.sv "$root"/tests/unit/control/control_tb.sv)

# take the clock gate and reset bypass cells from the kit
cell_options=()
for model in "${cells[@]}"; do
  if [ ! -f "$model" ]; then
    echo "control test: kit cell model $model not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  cell_options+=(-v "$model")
done

passed=0
failed=0
# both lane counts, and test_mode with scan_en low, where the gates must work as in functional use
for variant in "2 0" "4 0" "4 1"; do
  read -r lanes test_mode <<< "$variant"
  name="LANES=$lanes TEST_MODE=$test_mode"
  work="$build/lanes${lanes}_test_mode$test_mode"
  echo "control test: building $name"
  mkdir -p "$work"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module control_tb \
      -GLANES=$lanes -GTEST_MODE=$test_mode -Mdir "$work" "${cell_options[@]}" "${sources[@]}" \
      > "$work/build.log" 2>&1; then
    echo "control test: $name did not build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "control test: running $name"
  if "$work/Vcontrol_tb" | tee "$work/run.log" | grep -v '^-' \
      && grep -q "control_tb $name: PASS" "$work/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
