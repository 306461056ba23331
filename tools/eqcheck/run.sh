#!/usr/bin/env bash
# Equivalence check against the RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd -P)
netlist=$(realpath "${1:?usage: run.sh NETLIST [STAGES_DIR], with WORK_DIR, THREADS, BUDGET_S, FOLD_GATES, LIB_FILES or RTL_FILES set to change them}")
stages=${2:-}
threads=${THREADS:-4}
budget=${BUDGET_S:-1800}

# Collect the slow-corner libraries, SRAM last
if [[ -z "${LIB_FILES:-}" ]]; then
  nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
  LIB_FILES=""
  for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
      LIB_FILES+=" $(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -n 1)"
    done
    LIB_FILES+=" $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  LIB_FILES+=" $nldm/fakeregfile_128x64.lib"
fi

# Refuse a netlist with fill or decap cells
# They have no function and no place in the reference, so the final netlist must be
# the one written without them. Tap cells stand in the placed netlist and are left out
# of the comparison.
if grep -Eq '^\s*(FILLER|DECAP)[A-Za-z0-9_]*\s' "$netlist"; then
  echo "eqcheck: $netlist holds fill or decap cells; give the netlist written without them"
  exit 1
fi

# Set up the work folder without links
# The checker refuses a path through a link and inputs in its own folder, so the inputs go into in/.
mkdir -p "${WORK_DIR:-$root/build/eqcheck}"
work=$(cd "${WORK_DIR:-$root/build/eqcheck}" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: work folder $work"

# Write the reference without the scan outputs
# The SRAM comes from its Liberty view and is compared at its pins, so its simulation model stays out.
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  rtl=("$root/rtl/dfu_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    [[ "$file" == "$root/rtl/dfu_pkg.sv" ]] || rtl+=("$file")
  done
fi
lib_args=()
for lib in $LIB_FILES; do lib_args+=(--lib "$lib"); done
echo "eqcheck: writing the reference from ${#rtl[@]} RTL files"
gatesyn ref --top guillemot_dfu "${lib_args[@]}" --blackbox fakeregfile_128x64 \
  --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"
if grep -Eq '^(x|z|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  echo "eqcheck: the reference has x, z or undriven findings; read $work/in/ref.findings"
fi

# Fold the clock tree's gate clones back onto their gates
# The checker pairs no register that sits behind a copy of its clock gate. Each clone is
# folded only if its enable and test enable trace back to its gate's and its clock to clk.
if [[ -n "${FOLD_GATES:-}" ]]; then
  FOLD_LIBS="$LIB_FILES" python3 "$root/tools/eqcheck/fold_gates.py" "$netlist" "$work/in/folded.v"
  netlist="$work/in/folded.v"
fi

# Give each spare flip-flop that a metal fix took the name of its register
# Under the spare's own name the search found no relation between the registers
# and gave no answer; under the register's name it proved the netlist (runs/024).
# RENAME_LIST holds one spare and its register name a line, tab-separated.
if [[ -n "${RENAME_LIST:-}" ]]; then
  python3 - "$netlist" "$work/in/renamed.v" "$RENAME_LIST" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pairs = [line.split("\t") for line in open(sys.argv[3]).read().splitlines() if line.strip()]
if not pairs:
    sys.exit(f"eqcheck: {sys.argv[3]} names no spare")
for old, new in pairs:
    text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(old) + r"(\s*\()", lambda m: m.group(1) + "\\" + new + " " + m.group(2), text)
    if count != 1:
        sys.exit(f"eqcheck: spare {old} found {count} times in the netlist")
    print(f"eqcheck: {old} named {new} for the proof")
open(sys.argv[2], "w").write(text)
PY
  netlist="$work/in/renamed.v"
fi

# Copy the netlist without the scan outputs
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(';', text.index('module guillemot_dfu'))
header, in_header = re.subn(r',\s*scan_out\b', '', text[:header_end])
body, in_body = re.subn(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', text[header_end:], count=1)
if in_header != 1 or in_body != 1:
    sys.exit('eqcheck: scan_out is not an output of the netlist as expected')
open(sys.argv[2], 'w').write(header + body)
PY

# Bring the synthesis stages as hints
hints=""
if [[ -n "$stages" ]]; then
  cp -r "$(realpath "$stages")" "$work/in/st"
  hints="'in/st'"
fi

# Fill in the job
libs=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)
sed -e "s|@LIBERTY_FILES@|${libs%, }|" -e "s|@HINTS@|$hints|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET_S@|$budget|" \
  "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# Run the check
echo "eqcheck: proving in/net.v against in/ref.v, at most $budget s on $threads threads"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
if [[ $status -eq 0 ]]; then
  echo "eqcheck: PASS"
else
  echo "eqcheck: FAIL (only exit 0 passes)"
fi
exit $status
