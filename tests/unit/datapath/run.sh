#!/usr/bin/env bash
# Builds and runs the datapath unit benches with Verilator; exits non-zero on any mismatch
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/datapath/unit
mkdir -p "$build"

sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for model in RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ ! -f "$sram_models/$model" ]; then
    echo "missing SRAM model $sram_models/$model"
    exit 1
  fi
done

# Committed cases must match what the model writes now
failed=0
python3 tests/unit/datapath/generate_cases.py "$build/cases"
for case in "$build"/cases/datapath_*; do
  if ! cmp -s "$case" "tests/cases/$(basename "$case")"; then
    echo "stale case: tests/cases/$(basename "$case") differs from the model's output"
    failed=$((failed + 1))
  fi
done

benches=${*:-"coefficient_bank instant_sequencer output_link"}
for bench in $benches; do
  sources=(rtl/tuberose_pkg.sv "rtl/$bench.sv" tests/unit/datapath/region_gate.sv "tests/unit/datapath/${bench}_tb.sv")
  if [ "$bench" != coefficient_bank ]; then
    sources+=(rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.v)
  fi
  if [ "$bench" = coefficient_bank ]; then
    sources+=(rtl/sram_1024x64.sv "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
              "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  fi
    if ! timeout 600 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      +define+FUNCTIONAL --top-module "${bench}_tb" -Mdir "$build/$bench" -o "${bench}_tb" \
      "${sources[@]}" > "$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  runs=("")
  if [ "$bench" = output_link ]; then
    runs=("+tx_phase=0" "+tx_phase=1")
  fi
  for plusarg in "${runs[@]}"; do
    log="$build/$bench${plusarg:+_${plusarg#+}}.log"
    if timeout 300 "$build/$bench/${bench}_tb" $plusarg > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" &&
        ! grep -q "BENCH FAIL\|ERROR\|%Error\|%Warning\|Assertion failed" "$log"; then
      echo "$bench $plusarg: pass"
    else
      echo "$bench $plusarg: FAIL, see $log"
      grep -m 10 ERROR "$log" || tail -n 5 "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "$failed datapath unit runs failed"
  exit 1
fi
echo "all datapath unit runs passed"
