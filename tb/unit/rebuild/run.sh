#!/bin/bash
# Run the header rebuild unit test in Verilator, or in four states with --four-state
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/rebuild}
seed=${SEED:-1}
mkdir -p "$build"
sources=(
  "$root/rtl/common/nat64_pkg.sv"
  "$root/rtl/engine/checksum_pkg.sv"
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/engine/header_rebuild.sv"
  "$root/tb/unit/rebuild/tb_header_rebuild.sv"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
if [ "${1:-}" = "--four-state" ]; then
  if [ -z "${FOUR_STATE_SIMULATE:-}" ]; then
    echo "rebuild: FOUR_STATE_SIMULATE is not set; run make unit-four-state"
    exit 2
  fi
  echo "rebuild: four-state run, seed $seed"
  command=${FOUR_STATE_SIMULATE//\{top\}/tb_header_rebuild}
  command=${command//\{seed\}/$seed}
  command=${command//\{files\}/${sources[*]}}
  $command
else
  echo "rebuild: building in Verilator"
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique -j 2 --top-module tb_header_rebuild \
    -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
  # Start from random flop values, so that a flop that misses its reset fails
  echo "rebuild: running from a random start, seed $seed"
  "$build/obj/Vtb_header_rebuild" +verilator+seed+"$seed" +verilator+rand+reset+2
fi
