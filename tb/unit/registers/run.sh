#!/bin/bash
# Run the register path unit tests over several seeds, in Verilator, or in four states with --four-state
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/registers}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 36"}
mkdir -p "$build"
access_sources=(
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/common/sync_bit.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/engine/register_access.sv"
  "$root/rtl/engine/engine_registers.sv"
  "$root/tb/unit/registers/tb_register_access.sv"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
counter_sources=(
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/engine/engine_registers.sv"
  "$root/rtl/engine/tick_counter.sv"
  "$root/tb/unit/registers/tb_engine_registers.sv"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
failed=0
passed=0
run_bench() {
  local top=$1
  local start=$2
  local init=0
  shift 2
  if [ "$start" = random ]; then
    init=2
  fi
  if [ "$mode" = four-state ]; then
    for seed in $seeds; do
      echo "registers: $top, four-state, seed $seed"
      command=${FOUR_STATE_SIMULATE//\{top\}/$top}
      command=${command//\{seed\}/$seed}
      command=${command//\{files\}/$*}
      if $command; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done
  else
    echo "registers: building $top in Verilator"
    verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique -j 2 --top-module "$top" \
      -Mdir "$build/$top" "$@" > "$build/$top.log" 2>&1 || { cat "$build/$top.log"; exit 1; }
    for seed in $seeds; do
      echo "registers: $top, seed $seed, $start start"
      if "$build/$top/V$top" +verilator+seed+"$seed" +verilator+rand+reset+"$init"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done
  fi
}
mode=verilator
if [ "${1:-}" = "--four-state" ]; then
  mode=four-state
fi

# Take the four-state simulator's command from make unit-four-state
if [ "$mode" = four-state ] && [ -z "${FOUR_STATE_SIMULATE:-}" ]; then
  echo "registers: FOUR_STATE_SIMULATE is not set; run make unit-four-state"
  exit 2
fi
run_bench tb_register_access zero "${access_sources[@]}"

# Start the register map from random flop values, so that a flop that misses its reset fails
if [ -f "$root/tb/unit/registers/tb_engine_registers.sv" ]; then
  run_bench tb_engine_registers random "${counter_sources[@]}"
fi
echo "registers: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
