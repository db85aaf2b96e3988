#!/usr/bin/env bash
# Synthesizes each datapath module alone to the slow-corner cells and prints its cell count
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/datapath/synth
mkdir -p "$out"
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

status=0
for top in ${*:-instant_sequencer coefficient_bank output_link}; do
  sources="rtl/tuberose_pkg.sv rtl/clock_gate.sv rtl/$top.sv"
  if [ "$top" = coefficient_bank ]; then
    sources="$sources rtl/sram_1024x64.sv"
  fi
  cat > "$out/$top.ys" <<SCRIPT
read_liberty -lib $cells
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_slang $sources --top $top
synth -top $top -flatten
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean
check -assert
tee -o $out/$top.stat stat -liberty $cells
SCRIPT
  if ! timeout 1500 yosys -q -l "$out/$top.log" -s "$out/$top.ys" > /dev/null 2>&1; then
    echo "$top: synthesis FAILED, see $out/$top.log"
    status=1
    continue
  fi

  # Cell total and the three largest cell types
  total=$(awk '/^ +[0-9]+ +[0-9.E+-]+ +cells$/ {print $1; exit}' "$out/$top.stat")
  if [ -z "$total" ]; then
    echo "$top: no cell total in $out/$top.stat"
    status=1
    continue
  fi
  largest=$(awk '$NF ~ /^sg13g2_/ && $1 ~ /^[0-9]+$/ {print $1, $NF}' "$out/$top.stat" | sort -rn | head -n 3 |
            awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $1, $2}')
  echo "$top: $total cells ($largest)"
done
exit $status
