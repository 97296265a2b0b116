#!/bin/bash
# Run the register path unit tests over several seeds, in Verilator, or in the four-state simulator with --poppy
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/registers}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 36"}
mkdir -p "$build"
access_sources=(
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/engine/register_access.sv"
  "$root/rtl/engine/engine_registers.sv"
  "$root/tb/unit/registers/tb_register_access.sv"
)
counter_sources=(
  "$root/rtl/engine/engine_registers.sv"
  "$root/rtl/engine/tick_counter.sv"
  "$root/tb/unit/registers/tb_engine_registers.sv"
)
failed=0
passed=0
run_bench() {
  local top=$1
  shift
  if [ "$mode" = poppy ]; then
    for seed in $seeds; do
      echo "registers: $top, four-state, seed $seed"
      if poppy sim --timescale 1ps/1ps "$@" --top "$top" --seed "$seed"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done
  else
    echo "registers: building $top in Verilator"
    verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$top" \
      -Mdir "$build/$top" "$@" > "$build/$top.log" 2>&1 || { cat "$build/$top.log"; exit 1; }
    for seed in $seeds; do
      echo "registers: $top, seed $seed"
      if "$build/$top/V$top" +verilator+seed+"$seed"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done
  fi
}
mode=verilator
if [ "${1:-}" = "--poppy" ]; then
  mode=poppy
fi
run_bench tb_register_access "${access_sources[@]}"
if [ -f "$root/tb/unit/registers/tb_engine_registers.sv" ]; then
  run_bench tb_engine_registers "${counter_sources[@]}"
fi
echo "registers: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
