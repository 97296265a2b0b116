#!/bin/bash
# Counter clear cases of revision B1 on the B0 and the B1 RTL
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/b1/bench_cases}
threads=${THREADS:-4}
design=$root/signoff/designs/nat64_engine.json
same_cycle_tests=(clear_same_cycle clear_expired_one clear_expired_four)
tests=("${same_cycle_tests[@]}" clear_no_event)

# Take the copies to compare from the command line: B0 RTL first, then B1
if [ $# -ne 2 ]; then
  echo "bench cases: give the copy with the B0 RTL and the copy with the B1 RTL"
  exit 2
fi
copies=(b0_rtl b1_rtl)
declare -A copy_root=([b0_rtl]=$1 [b1_rtl]=$2)
declare -A copy_title=([b0_rtl]="B0 RTL" [b1_rtl]="B1 RTL")

# Read the design's files and bench files
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")

# Build the bench with the clear probe around it, packages first
# Compile without optimization: the bench's test process is one very large
# function, which took the compiler about five minutes at -O1 and 21 s at
# -O0, and each run lasts about a second.
build_copy() {
  local source=$1
  local folder=$2
  local packages=()
  local modules=()
  for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    case "$file" in
      *_pkg.sv) packages+=("$source/$file") ;;
      *) modules+=("$source/$file") ;;
    esac
  done
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --output-groups "$threads" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module nat64_clear_probe_tb -Mdir "$folder/obj" \
    -I"$source/tb" "${packages[@]}" \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$source"/macros/*.sv \
    "${modules[@]}" "$source/tb/nat64_clear_probe_tb.sv" > "$folder/build.log" 2>&1
}

# Name the outcome of one run: pass, fail on the counter's value, or broken
# when it has no verdict or the probe could not place the event in the clear's cycle
outcome_of() {
  local log=$1
  local status=$2
  if grep -q "ERROR .*\(no clear probe\|in its cycle\|clears at the register unit\|did not place\)" "$log"; then
    echo broken
  elif [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo pass
  elif grep -q "^BENCH FAIL" "$log" && grep -q "ERROR counter .* reads" "$log"; then
    echo fail
  else
    echo broken
  fi
}

declare -A outcome
broken=0
for copy in "${copies[@]}"; do
  folder=$build/$copy
  echo "bench cases: building the bench on the ${copy_title[$copy]} (${copy_root[$copy]})"
  if ! build_copy "${copy_root[$copy]}" "$folder"; then
    tail -n 30 "$folder/build.log"
    echo "bench cases: the bench on the ${copy_title[$copy]} does not build"
    exit 1
  fi
  for test in "${tests[@]}"; do
    echo "bench cases: running $test on the ${copy_title[$copy]}"
    (cd "$root" && "$folder/obj/Vnat64_clear_probe_tb" +verilator+seed+1 +test="$test" +period_ns=1.111) \
      > "$folder/$test.log" 2>&1
    status=$?
    outcome[$copy,$test]=$(outcome_of "$folder/$test.log" "$status")
    grep "ERROR" "$folder/$test.log" | head -n 3
    echo "bench cases: $test on the ${copy_title[$copy]}: ${outcome[$copy,$test]} (log $folder/$test.log)"
    if [ "${outcome[$copy,$test]}" = broken ]; then
      broken=$((broken + 1))
    fi
  done
done

# Hold each run to its expectation
expected() {
  local copy=$1
  local test=$2
  if [ "$copy" = b0_rtl ] && [ "$test" != clear_no_event ]; then
    echo fail
  else
    echo pass
  fi
}

missed=0
printf '\n%-20s %-22s %-22s\n' "Test" "B0 RTL" "B1 RTL"
for test in "${tests[@]}"; do
  row=$(printf '%-20s' "$test")
  for copy in "${copies[@]}"; do
    want=$(expected "$copy" "$test")
    got=${outcome[$copy,$test]}
    mark="as expected"
    if [ "$got" != "$want" ]; then
      mark="expected $want"
      missed=$((missed + 1))
    fi
    row="$row $(printf '%-22s' "$got, $mark")"
  done
  echo "$row"
done
echo
if [ "$broken" -ne 0 ] || [ "$missed" -ne 0 ]; then
  echo "bench cases: $missed of 8 expectations missed, $broken runs could not run to a verdict"
  exit 1
fi
echo "bench cases: all 8 expectations hold"
