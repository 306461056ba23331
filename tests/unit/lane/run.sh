#!/bin/bash
# dfu_lane unit test
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/lane/unit
mkdir -p "$work"
# take the runs from the arguments, verilator and four-state, or both
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(verilator four-state)
fi

# pick the clock gate sources, which LANE_CLOCK_GATE can replace
if [ -n "${LANE_CLOCK_GATE:-}" ]; then
  gate_files=($LANE_CLOCK_GATE)
else
  gate_files=(rtl/dfu_clock_gate.sv tests/unit/lane/gating_cell.sv)
fi
for file in "${gate_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run.sh: $file is missing, so the lane cannot be simulated"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# record one result
result() {
  if [ "$2" -eq 0 ]; then
    echo "run.sh: PASS $1"
    passed=$((passed + 1))
  else
    echo "run.sh: FAIL $1"
    failed=$((failed + 1))
  fi
}

for lanes in 2 4; do
  echo "run.sh: writing the reference case for LANES=$lanes"
  python3 tests/unit/lane/lane_model.py --lanes $lanes --seed $lanes --out "$work/case$lanes"
  result "model LANES=$lanes" $?

  for run in "${runs[@]}"; do
    case "$run" in
      verilator)
        echo "run.sh: building the Verilator model for LANES=$lanes"
        rm -rf "$work/verilator$lanes"
        verilator --binary --timing -j 4 -Wno-fatal --top-module tb_dfu_lane -GLANES=$lanes \
          -f tests/unit/lane/lane.f "${gate_files[@]}" --Mdir "$work/verilator$lanes" -o tb \
          > "$work/verilator$lanes.log" 2>&1
        status=$?
        if [ $status -ne 0 ]; then
          tail -20 "$work/verilator$lanes.log"
          result "verilator build LANES=$lanes" $status
          continue
        fi
        "$work/verilator$lanes/tb" +case="$work/case$lanes" | grep -v "^- Verilator"
        result "verilator LANES=$lanes" ${PIPESTATUS[0]}
        "$work/verilator$lanes/tb" +case="$work/case$lanes" +gates_open | grep -v "^- Verilator"
        result "verilator LANES=$lanes, gates forced open" ${PIPESTATUS[0]}
        "$work/verilator$lanes/tb" +case="$work/case$lanes" +scan_en | grep -v "^- Verilator"
        result "verilator LANES=$lanes, gates opened by scan_en" ${PIPESTATUS[0]}
        ;;
      four-state)
        # FOUR_STATE_SIM is the simulator command, which takes -f, --top and -G
        if [ -z "${FOUR_STATE_SIM:-}" ]; then
          echo "run.sh: FOUR_STATE_SIM is not set, so the four-state run cannot start"
          result "four-state LANES=$lanes" 1
          continue
        fi
        $FOUR_STATE_SIM -f tests/unit/lane/lane.f "${gate_files[@]}" --top tb_dfu_lane -G LANES=$lanes \
          +case="$work/case$lanes"
        result "four-state LANES=$lanes" $?
        $FOUR_STATE_SIM -f tests/unit/lane/lane.f "${gate_files[@]}" --top tb_dfu_lane -G LANES=$lanes \
          +case="$work/case$lanes" +gates_open
        result "four-state LANES=$lanes, gates forced open" $?
        ;;
      *)
        echo "run.sh: unknown run $run"
        result "$run" 1
        ;;
    esac
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
