#!/bin/bash
# Control path smoke test at both lane counts
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control/unit
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(
  "$root"/rtl/dfu_pkg.sv
  "$root"/rtl/models/dfu_fault_pkg.sv
  "$root"/rtl/models/fakeregfile_128x64.sv
)
for file in "$root"/rtl/dfu_*.sv; do
  [ "$file" != "$root/rtl/dfu_pkg.sv" ] && sources+=("$file")
done
sources+=("$root"/rtl/guillemot_dfu.sv "$root"/tests/unit/control/control_tb.sv)

# take the clock gate cell from the kit
if [ ! -f "$cells" ]; then
  echo "control test: kit cell models not found at $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for lanes in 2 4; do
  echo "control test: building LANES=$lanes"
  mkdir -p "$build/lanes$lanes"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module control_tb \
      -GLANES=$lanes -Mdir "$build/lanes$lanes" -v "$cells" "${sources[@]}" > "$build/lanes$lanes/build.log" 2>&1; then
    echo "control test: LANES=$lanes did not build, see $build/lanes$lanes/build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "control test: running LANES=$lanes"
  if "$build/lanes$lanes/Vcontrol_tb" | tee "$build/lanes$lanes/run.log" | grep -v '^-' \
      && grep -q "control_tb LANES=$lanes: PASS" "$build/lanes$lanes/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
