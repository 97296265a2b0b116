#!/bin/bash
# Slice unit testbenches
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# Take the build folder, then plusargs such as +trace or +verilator+seed+7
out=${1:-$root/build/unit_slice}
shift || true

# Build one bench from its file list
build() {
  local top=$1
  local list=$2
  echo "building $top in $out/$top"
  mkdir -p "$out"
  rm -rf "$out/$top"
  verilator --binary --timing -j "${JOBS:-3}" --timescale 1ns/1ps \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    -I"$here" --top-module "$top" -F "$here/$list" \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    --Mdir "$out/$top" -o "$top" > "$out/$top.build.log" 2>&1 || {
      grep -i error "$out/$top.build.log"
      echo "build failed, see $out/$top.build.log"
      exit 1
    }
}

build tb_slice files.f
build tb_slice_ports ports.f

# Run the white-box bench, then the port bench's runs
echo "running the slice unit bench"
"$out/tb_slice/tb_slice" "$@"
# Take other port bench runs from PORT_RUNS, one run a line
runs=${PORT_RUNS:-$'+test=workload\n+test=directed\n+test=random +seed=1\n+test=random +seed=2'}
while IFS= read -r plusargs; do
  log="$out/tb_slice_ports.$(echo "$plusargs" | tr -d '+' | tr ' =' ',_').log"
  echo "running the slice port bench with $plusargs"
  # shellcheck disable=SC2086
  "$out/tb_slice_ports/tb_slice_ports" $plusargs "$@" > "$log" 2>&1 || true
  grep -E "passed|failed|BENCH" "$log"
  grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log" || {
    echo "slice port bench failed with $plusargs, see $log"
    exit 1
  }
done <<< "$runs"
