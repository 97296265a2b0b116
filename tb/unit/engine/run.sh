#!/bin/bash
# Run the engine top's unit tests in Verilator: run.sh [buffers classify allocator reverse_map dispatch refill engine]
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/engine}
seed=${SEED:-1}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(buffers classify allocator reverse_map dispatch refill engine)
fi

# Sources of the units under test
unit_sources=(
  "$root/rtl/common/nat64_pkg.sv"
  "$root/rtl/engine/engine_pkg.sv"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$root/macros/fakeregfile_64x64.sv"
  "$root/macros/fakeram7_256x256.sv"
  "$root/rtl/common/clock_gate.sv"
  "$root/rtl/common/regfile_1r1w_64x64.sv"
  "$root/rtl/common/sram_1rw_256x256.sv"
  "$root/rtl/engine/skid_buffer.sv"
  "$root/rtl/engine/register_fifo.sv"
  "$root/rtl/engine/shift_queue.sv"
  "$root/rtl/engine/pool_match.sv"
  "$root/rtl/engine/slice_hash.sv"
  "$root/rtl/engine/ingress_classify.sv"
  "$root/rtl/engine/reverse_map.sv"
  "$root/rtl/engine/order_hold.sv"
  "$root/rtl/engine/dispatch.sv"
  "$root/rtl/engine/port_allocator.sv"
  "$root/tb/unit/engine/select_copies.sv"
)

# Sources of the whole top, in the order of doc/engine.rst
engine_sources=(
  "$root/rtl/common/nat64_pkg.sv"
  "$root/rtl/slice/slice_pkg.sv"
  "$root/rtl/engine/engine_pkg.sv"
  "$root/rtl/engine/checksum_pkg.sv"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$root/macros/fakeram_256x128.sv"
  "$root/macros/fakeram7_256x256.sv"
  "$root/macros/fakeregfile_64x64.sv"
  "$root/macros/fakeregfile_128x64.sv"
  "$root"/rtl/common/{clock_gate,reset_sync,sync_bit,regfile_1r1w_64x64,regfile_1r1w_128x64,sram_1rw_256x128,sram_1rw_256x256}.sv
)
for file in "$root"/rtl/slice/*.sv; do
  case "$(basename "$file")" in
    slice_pkg.sv|nat64_slice.sv) ;;
    *) engine_sources+=("$file") ;;
  esac
done
engine_sources+=(
  "$root/rtl/slice/nat64_slice.sv"
  "$root"/rtl/engine/{skid_buffer,register_fifo,shift_queue,tag_allocator,header_park,pool_match,slice_hash}.sv
  "$root"/rtl/engine/{ingress_classify,reverse_map,order_hold,dispatch,response_merge,port_allocator}.sv
  "$root"/rtl/engine/{engine_control,header_rebuild,register_access,engine_registers,tick_counter,nat64_engine}.sv
  "$root/tb/unit/engine/select_copies.sv"
)

status=0
for test in "${tests[@]}"; do
  if [ "$test" = "engine" ] || [ "$test" = "refill" ]; then
    sources=("${engine_sources[@]}")
  else
    sources=("${unit_sources[@]}")
  fi
  mkdir -p "$build/$test"
  echo "engine unit: building $test"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 3 \
    --top-module "tb_$test" -Mdir "$build/$test/obj" "${sources[@]}" "$root/tb/unit/engine/tb_$test.sv" \
    > "$build/$test/build.log" 2>&1 || { tail -n 30 "$build/$test/build.log"; exit 1; }
  echo "engine unit: running $test, seed $seed"
  (cd "$root" && "$build/$test/obj/Vtb_$test" +verilator+seed+"$seed") || status=1
done
exit $status
