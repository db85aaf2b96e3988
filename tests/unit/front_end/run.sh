#!/usr/bin/env bash
# Front end unit bench: builds with Verilator and runs every test, non-zero exit on any mismatch
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/front_end/unit"
mkdir -p "$build"
cd "$root"

timeout 600 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module front_end_tb -Mdir "$build" -o front_end_tb \
  rtl/tuberose_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv \
  tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_2.v \
  rtl/reset_sync.sv rtl/clock_reset.sv rtl/adc_receiver.sv rtl/adc_handover.sv \
  rtl/host_receiver.sv rtl/host_fifo_read.sv rtl/packet_decoder.sv \
  tests/unit/front_end/front_end_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "front end unit bench: build failed"
  exit 1
fi

status=0
python3 tests/unit/front_end/links_vectors.py "$build/vectors" || status=1

for test in adc stray reframe start_wake adc_reset host overflow resets clocks vectors; do
  log="$build/$test.log"
  timeout 300 "$build/front_end_tb" +test=$test +vectors="$build/vectors" > "$log" 2>&1
  if grep -q "^UNIT PASS $test" "$log" && ! grep -q "MISMATCH" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test"
    grep -m 10 -E "MISMATCH|Error|error" "$log"
    status=1
  fi
done
exit $status
