#!/bin/bash
# Slice unit testbench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# Take the build folder, then plusargs such as +trace or +verilator+seed+7
out=${1:-$root/build/unit_slice}
shift || true

# Build the bench
echo "building the slice unit bench in $out"
mkdir -p "$out"
rm -rf "$out/obj"
verilator --binary --timing -j "${JOBS:-3}" --timescale 1ns/1ps \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  -I"$here" --top-module tb_slice -F "$here/files.f" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  --Mdir "$out/obj" -o tb_slice > "$out/build.log" 2>&1 || {
    grep -i error "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
  }

# Run it
echo "running the slice unit bench"
"$out/obj/tb_slice" "$@"
