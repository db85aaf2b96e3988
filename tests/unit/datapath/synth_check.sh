#!/usr/bin/env bash
# Synthesizes each datapath module alone to the slow-corner cells and prints a rough cell count
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/datapath/synth
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

status=0
for top in ${*:-instant_sequencer coefficient_bank output_link}; do
  sources="rtl/tuberose_pkg.sv rtl/$top.sv"
  if [ "$top" = coefficient_bank ]; then
    sources="$sources rtl/sram_1024x64.sv"
  fi
  cat > "$out/$top.ys" <<SCRIPT
read_liberty -lib $cells
read_liberty -lib $sram
read_slang $sources --top $top
synth -top $top -flatten
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean
check -assert
tee -o $out/$top.stat stat -liberty $cells
SCRIPT
  if timeout 1500 yosys -q -l "$out/$top.log" -s "$out/$top.ys" > /dev/null 2>&1; then
    echo "$top: $(grep -m1 -E '^ +[0-9]+ +[0-9.]+ +cells' "$out/$top.stat" || grep -m1 -i 'cells' "$out/$top.stat")"
  else
    echo "$top: synthesis FAILED, see $out/$top.log"
    status=1
  fi
done
exit $status
