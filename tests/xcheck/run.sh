#!/usr/bin/env bash
# Four-state reset check of the chip top with Icarus Verilog, non-zero exit unless the last line is XCHECK PASS
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/xcheck"
mkdir -p "$build"

# An optional argument names another tree holding rtl/ with the same files, such as a scratch copy
source_root=.
if [ $# -gt 0 ]; then
  if ! source_root=$(cd "$1" && pwd); then
    echo "XCHECK FAIL no tree $1"
    exit 1
  fi
fi
cd "$root"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "xcheck: iverilog or vvp not found"
  echo "XCHECK FAIL no simulator"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "xcheck: PDK_ROOT is not set"
  echo "XCHECK FAIL no SRAM models"
  exit 1
fi
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  if [ ! -f "$sram_models/$macro.v" ]; then
    echo "xcheck: no model $sram_models/$macro.v"
    echo "XCHECK FAIL no SRAM models"
    exit 1
  fi
done

# RTL files in the order of the design description
rtl=$(python3 -c 'import json, os, sys; print(" ".join(os.path.normpath(os.path.join(sys.argv[1], name)) for name in json.load(open("designs/tuberose.json"))["files"]))' "$source_root")
if [ -z "$rtl" ]; then
  echo "xcheck: no RTL files in designs/tuberose.json"
  echo "XCHECK FAIL no RTL"
  exit 1
fi

# Build
timeout 120 iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/cells/*.v $rtl tests/xcheck/xcheck_tb.sv > "$build/build.log" 2>&1
code=$?
if [ $code -ne 0 ]; then
  grep -v "sorry: constant selects in always_\* processes" "$build/build.log" | tail -20
  echo "XCHECK FAIL build failed (exit $code), see build/xcheck/build.log"
  exit 1
fi

# Run
log="$build/xcheck.log"
start=$(date +%s)
timeout 120 vvp -n "$build/xcheck.vvp" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -E "^ERROR|^RESET_N|^core edges" "$log"
last=$(tail -n 1 "$log")
echo "xcheck: simulation took ${seconds} s, exit $code"
case "$last" in
  "XCHECK PASS")
    if [ $code -eq 0 ]; then
      echo "$last"
      exit 0
    fi
    echo "XCHECK FAIL simulator exit $code"
    ;;
  "XCHECK FAIL"*)
    echo "$last"
    ;;
  *)
    echo "XCHECK FAIL no verdict line (exit $code), see build/xcheck/xcheck.log"
    ;;
esac
exit 1
