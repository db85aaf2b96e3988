#!/usr/bin/env bash
# Builds the channel group unit testbench with Verilator and runs every case; exits non-zero on any failure.
set -u
cd "$(dirname "$0")/../../.."

LANES=${LANES:-4}
BUILD=build/partition/unit_lanes$LANES
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES=${CASES:-"s0 s2 s6 pressure restart flight"}

mkdir -p "$BUILD"
python3 tests/unit/partition/make_cases.py || exit 1

# Another lane count builds against an edited copy of the package
PACKAGE=rtl/tuberose_pkg.sv
if [ "$LANES" != 4 ]; then
  PACKAGE=$BUILD/tuberose_pkg.sv
  sed "s/localparam int LANES = 4;/localparam int LANES = $LANES;/" rtl/tuberose_pkg.sv > "$PACKAGE"
  grep -q "LANES = $LANES;" "$PACKAGE" || { echo "package edit failed"; exit 1; }
fi

timeout 600 verilator --binary --timing -j 2 --threads 1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module channel_group_tb --Mdir "$BUILD/obj" -o channel_group_tb \
  "$PACKAGE" rtl/sram_1024x64.sv rtl/sram_256x64.sv \
  "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  rtl/mac_control.sv rtl/mac_lane.sv rtl/history_ring.sv rtl/group_control.sv \
  rtl/halfband_chain.sv rtl/channel_group.sv tests/unit/partition/channel_group_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "build failed"; exit 1; }

status=0
for name in $CASES; do
  log=$BUILD/$name.log
  # Registers and SRAM contents start random, which the cases allow for
  timeout 300 "$BUILD/obj/channel_group_tb" +case="$name" +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet \
    > "$log" 2>&1
  code=$?
  verdict=$(grep "^BENCH" "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name LANES=$LANES ($(grep -m1 '^instants' "$log"))"
  else
    echo "FAIL $name LANES=$LANES (exit $code)"
    grep -m 10 "BENCH FAIL" "$log"
    status=1
  fi
done
# Four-state reset check in Icarus
timeout 300 iverilog -g2012 -DFUNCTIONAL -o "$BUILD/reset_check" \
  "$PACKAGE" rtl/sram_1024x64.sv rtl/sram_256x64.sv \
  "$SRAM_MODELS/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  rtl/mac_control.sv rtl/mac_lane.sv rtl/history_ring.sv rtl/group_control.sv rtl/halfband_chain.sv rtl/channel_group.sv \
  tests/unit/partition/reset_check_tb.sv > "$BUILD/reset_check_build.log" 2>&1
code=$?
if [ $code -eq 0 ]; then
  timeout 60 vvp -n "$BUILD/reset_check" > "$BUILD/reset_check.log" 2>&1
  code=$?
fi
if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$BUILD/reset_check.log"; then
  echo "PASS reset_check LANES=$LANES"
else
  echo "FAIL reset_check LANES=$LANES (exit $code)"
  grep -h -m 5 "error\|BENCH FAIL" "$BUILD/reset_check_build.log" "$BUILD/reset_check.log"
  status=1
fi

exit $status
