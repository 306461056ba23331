#!/bin/bash
# Memory test and TAP unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/bist/verilator}
cd "$root"

echo "building tb_dfu_bist in $build"
mkdir -p "$(dirname "$build")"
verilator --binary --timing -j 4 --top-module tb_dfu_bist --timescale 1ps/1ps \
  -Mdir "$build" -f tests/unit/bist/files.f > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

echo "running tb_dfu_bist"
"$build/Vtb_dfu_bist"
