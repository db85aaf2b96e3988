#!/usr/bin/env bash
# Long chip bench runs, outside sign-off: builds the chip bench with Verilator and runs every long case
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LONG_BUILD:-$root/build/long}
mkdir -p "$build"
cd "$root"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "long runs: PDK_ROOT is not set"
  exit 1
fi
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  if [ ! -f "$sram_models/$macro.v" ]; then
    echo "long runs: no model $sram_models/$macro.v"
    exit 1
  fi
done

# RTL files in the order of the design description
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tuberose.json"))["files"]))')
if [ -z "$rtl" ]; then
  echo "long runs: no RTL files in designs/tuberose.json"
  exit 1
fi

timeout 1200 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY +define+FUNCTIONAL --timescale 1ns/1ps \
  --top-module tuberose_tb -Mdir "$build/obj" -o tuberose_tb \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/cells/*.v $rtl tb/tuberose_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "long runs: build failed"
  exit 1
fi

# Each run passes only when its last line is BENCH PASS and nothing failed on the way
status=0
tests=${*:-"dense_s6 tone_s3 restage overwritten reframe reset_pin reset_datapath latency_35000 latency_65535
  latency_rate restart_taps restart_issue restart_row readback_reset readback_reset_last"}
for test in $tests; do
  log="$build/$test.log"
  start=$(date +%s)
  timeout 3600 "$build/obj/tuberose_tb" +test=$test +period_ns=10 > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS $test (${seconds} s)"
  else
    echo "FAIL $test (${seconds} s, exit $code)"
    grep -m 10 -E "ERROR|BENCH FAIL|%Error" "$log"
    status=1
  fi
done
exit $status
