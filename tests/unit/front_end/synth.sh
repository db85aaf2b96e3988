#!/usr/bin/env bash
# Yosys synthesis check of each front end module, with kit cells as black boxes
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/front_end/synth"
mkdir -p "$build"
cd "$root"

liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sources="rtl/tuberose_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/clock_reset.sv
  rtl/adc_receiver.sv rtl/adc_handover.sv rtl/host_receiver.sv rtl/host_fifo_read.sv rtl/packet_decoder.sv"

status=0
for top in adc_receiver adc_handover host_receiver host_fifo_read packet_decoder reset_sync clock_reset; do
  log="$build/$top.log"
  timeout 600 yosys -q -l "$log" -p "read_liberty -lib $liberty; read_slang $(echo $sources) --top $top;
    synth -flatten -top $top; check -assert; stat" > /dev/null 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $top"
    grep -m 5 -i "error" "$log"
    status=1
    continue
  fi
  section=$(awk '/^=== /{buffer = ""} {buffer = buffer $0 "\n"} END {printf "%s", buffer}' "$log")
  cells=$(echo "$section" | awk '/ cells$/ {print $1; exit}')
  flops=$(echo "$section" | grep -E '\$_(S?DFF|DFFE|ALDFF)' | awk '{s += $1} END {print s + 0}')
  echo "PASS $top cells $cells flops $flops"
done
exit $status
