#!/bin/bash
# Run the header rebuild unit test in Verilator, and in the four-state simulator with --poppy
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/rebuild}
seed=${SEED:-1}
mkdir -p "$build"
sources=(
  "$root/rtl/common/nat64_pkg.sv"
  "$root/rtl/engine/checksum_pkg.sv"
  "$root/rtl/engine/header_rebuild.sv"
  "$root/tb/unit/rebuild/tb_header_rebuild.sv"
)
if [ "${1:-}" = "--poppy" ]; then
  echo "rebuild: four-state run, seed $seed"
  poppy sim --timescale 1ps/1ps "${sources[@]}" --top tb_header_rebuild --seed "$seed"
else
  echo "rebuild: building in Verilator"
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_header_rebuild \
    -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
  echo "rebuild: running, seed $seed"
  "$build/obj/Vtb_header_rebuild" +verilator+seed+"$seed"
fi
