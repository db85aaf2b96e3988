#!/usr/bin/env bash
# Gate-level activity of the chip bench's workload in its idle and load windows, as SAIF for the power script
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

flow_out=${FLOW_OUT:-build/flow}
out=${POWER_OUT:-build/power}
top_netlist=${POWER_TOP_NETLIST:-$flow_out/tuberose/6_final.v}
group_netlist=${POWER_GROUP_NETLIST:-$flow_out/channel_group/6_final.v}
stdcell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files="$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
for file in "$top_netlist" "$group_netlist" "$stdcell_liberty" $sram_files; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$out/rtl" "$out/gate"
warnings="-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY"

# RTL run with the pins recorded
# It must pass, and it gives the window marks and the pin values that the gate-level replay drives.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tuberose.json"))["files"]))')
[ -n "$rtl" ] || fail "no RTL files in designs/tuberose.json"
timeout 3600 verilator --binary --timing -j 2 --threads 1 $warnings +define+FUNCTIONAL --timescale 1ns/1ps \
  --top-module pin_record -Mdir "$out/rtl/obj" -o pin_record $sram_files tb/cells/*.v $rtl tb/tuberose_tb.sv \
  tests/power/pin_record.sv > "$out/rtl/build.log" 2>&1 || { tail -20 "$out/rtl/build.log"; fail "RTL build failed"; }
timeout 600 "$out/rtl/obj/pin_record" +test=workload +period_ns=10 +pins="$out/rtl/workload" \
  > "$out/rtl/workload.log" 2>&1
[ "$(grep -v '^- ' "$out/rtl/workload.log" | tail -n 1)" = "BENCH PASS" ] || fail "RTL workload run did not pass"
mark() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$out/rtl/workload.log")
  [[ "$value" =~ ^[0-9]+$ ]] || fail "RTL workload run printed no FIGURE $1"
  echo "$value"
}
idle_start=$(mark idle_start_ns)
idle_end=$(mark idle_end_ns)
load_start=$(mark load_start_ns)
load_end=$(mark load_end_ns)
echo "windows: idle $idle_start to $idle_end ns, load $load_start to $load_end ns"

# Gate-level replay
# The netlists get Verilator-safe net names and zero-delay cell models written from the typical Liberty. A file
# that comes out as before keeps its date, so that Verilator skips the ten-minute build when nothing changed. Only
# the evaluation code is optimized, because the netlists make over a hundred large files to compile.
update() {
  cmp -s "$1.new" "$1" && rm "$1.new" || mv "$1.new" "$1"
}
python3 tests/power/simulation_netlist.py "$top_netlist" "$out/gate/tuberose.v.new" || fail "top netlist not readable"
python3 tests/power/simulation_netlist.py "$group_netlist" "$out/gate/channel_group.v.new" \
  || fail "copy netlist not readable"
update "$out/gate/tuberose.v"
update "$out/gate/channel_group.v"
python3 tests/power/cell_models.py "$stdcell_liberty" "$out/gate/cells.v.new" "$out/gate/tuberose.v" \
  "$out/gate/channel_group.v" || fail "no cell models"
update "$out/gate/cells.v"
timeout 3600 verilator --cc --exe --build -j 2 --threads 1 $warnings +define+FUNCTIONAL --timescale 1ns/1ps \
  --trace-saif --trace-underscore -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tuberose \
  -Mdir "$out/gate/obj" -o pin_replay $sram_files "$out/gate/cells.v" tb/cells/sg13g2_io_pads.v \
  "$out/gate/channel_group.v" "$out/gate/tuberose.v" "$root/tests/power/pin_replay.cpp" \
  > "$out/gate/build.log" 2>&1 || { tail -20 "$out/gate/build.log"; fail "gate-level build failed"; }

# Windows, two at a time on one thread each
# The window idle_open holds every clock gate open, as a bad input for the check.
windows=${*:-idle load}
window() {
  local name=$1
  local from to options=""
  case $name in
    idle) from=$idle_start; to=$idle_end ;;
    load) from=$load_start; to=$load_end ;;
    idle_open) from=$idle_start; to=$idle_end; options=+power_gates_open ;;
    *) fail "no window $name" ;;
  esac
  timeout 3600 "$out/gate/obj/pin_replay" +pins="$out/rtl/workload" +window_from_ns="$from" \
    +window_to_ns="$to" +saif="$out/$name.raw.saif" $options > "$out/$name.log" 2>&1
  grep -q "^REPLAY PASS" "$out/$name.log" || { tail -8 "$out/$name.log"; fail "$name replay failed"; }
  python3 tests/power/window_saif.py "$out/$name.raw.saif" "$out/$name.saif" $(( (to - from) * 1000 )) \
    || fail "$name SAIF not usable"
  rm -f "$out/$name.raw.saif"
}
jobs_running=()
for name in $windows; do
  window "$name" &
  jobs_running+=($!)
  if [ ${#jobs_running[@]} -eq 2 ]; then
    wait "${jobs_running[0]}" || exit 1
    jobs_running=("${jobs_running[1]}")
  fi
done
for job in "${jobs_running[@]}"; do
  wait "$job" || exit 1
done
echo "activity: $(for name in $windows; do printf '%s ' "$out/$name.saif"; done)"
