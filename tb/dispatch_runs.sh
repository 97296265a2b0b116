#!/bin/bash
# Engine bench with the dispatch run watch
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/dispatch_runs}
design=$root/signoff/designs/nat64_engine.json
threads=${THREADS:-4}

# Read the design's files, bench files and runs
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")

# Put the packages first, then the macro models, the RTL and the bench
packages=()
modules=()
for file in "${rtl_files[@]}"; do
  case "$file" in
    *_pkg.sv) packages+=("$root/$file") ;;
    *) modules+=("$root/$file") ;;
  esac
done
bench=()
for file in "${bench_files[@]}"; do
  case "$file" in
    *_pkg.sv) packages+=("$root/$file") ;;
    tb/nat64_engine_tb.sv) ;;
    *) bench+=("$root/$file") ;;
  esac
done
bench+=("$root/tb/nat64_dispatch_runs.sv" "$root/tb/nat64_engine_tb.sv")

# Build the bench
mkdir -p "$build"
echo "dispatch runs: building in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --top-module nat64_engine_tb -Mdir "$build/obj" \
  -I"$root/tb" "${packages[@]}" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root"/macros/*.sv \
  "${modules[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# Run every run of the bench
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'a-z0-9_\n' '_')
  read -r -a arguments <<< "$run"
  echo "dispatch runs: running $run"
  if (cd "$root" && "$build/obj/Vnat64_engine_tb" +verilator+seed+1 "${arguments[@]}" +period_ns=1.111) \
      > "$build/$name.log" 2>&1 && grep -q "BENCH PASS" "$build/$name.log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  longest=$(grep "longest request runs by slice" "$build/$name.log" | sed 's/.*slice: //')
  echo "dispatch runs: $run $result, longest runs by slice ${longest:-missing}"
done

# Report the verdict
if [ "$failed" -ne 0 ]; then
  echo "dispatch runs: $failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "dispatch runs: all ${#runs[@]} runs pass"
