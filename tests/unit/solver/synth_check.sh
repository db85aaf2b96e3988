#!/usr/bin/env bash
# Synthesizes each solver module alone to the slow-corner cells and prints its cell count
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/solver/synth
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$cells" ] || { echo "missing $cells"; exit 1; }

status=0
for top in ${*:-tach_timestamp sample_timer solver_multiplier solver_divider angle_solver}; do
  case $top in
    tach_timestamp) sources="rtl/clock_gate.sv rtl/sync_2ff.sv rtl/tach_timestamp.sv" ;;
    angle_solver) sources="rtl/clock_gate.sv rtl/solver_multiplier.sv rtl/solver_divider.sv rtl/angle_solver.sv" ;;
    *) sources="rtl/clock_gate.sv rtl/$top.sv" ;;
  esac
  cat > "$out/$top.ys" <<SCRIPT
read_liberty -lib $cells
read_slang rtl/tuberose_pkg.sv $sources --top $top
synth -flatten -top $top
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

  # cell total, flip-flops and area
  total=$(awk '/^ +[0-9]+ +[0-9.E+-]+ +cells$/ {print $1; exit}' "$out/$top.stat")
  area=$(awk '/Chip area for (top )?module/ {print $NF; exit}' "$out/$top.stat")
  flops=$(awk '$NF ~ /^sg13g2_(dfr|sdf|dll|dfrbp)/ && $1 ~ /^[0-9]+$/ {n += $1} END {print n + 0}' "$out/$top.stat")
  if [ -z "$total" ]; then
    echo "$top: no cell total in $out/$top.stat"
    status=1
    continue
  fi
  echo "$top: $total cells, $flops flip-flops, area ${area:-unknown}"
done
exit $status
