#!/usr/bin/env bash
# The power check's readers and its table generator, on a finished run's files and on bad copies of them
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

out=${POWER_OUT:-build/power}
groups=$out/load_groups.txt
marks=$out/rtl/workload.log
saif=$out/idle.saif
log=$out/power.log
for file in "$groups" "$marks" "$saif" "$log"; do
  [ -f "$file" ] || fail "no $file"
done
work=$out/refused
rm -rf "$work"
mkdir -p "$work"
head -n 20 "$saif" > "$work/good.saif"

# One call of the readers in tclsh, with the power check's fail
reader() {
  tclsh <<EOF
proc fail {message} {
  puts "POWER FAIL: \$message"
  exit 1
}
source scripts/power_reports.tcl
$1
EOF
}

# Class sums as the power script forms them, taken here from the good report's groups
classes_of() {
  cat <<EOF
set good [read_power_groups $groups]
set classes {}
for {set index 0} {\$index < 4} {incr index} {
  set standard 0.0
  foreach group {Clock Sequential Combinational} {
    set standard [expr {\$standard + [lindex [dict get \$good \$group] \$index]}]
  }
  dict lappend classes standard \$standard
  dict lappend classes macro [lindex [dict get \$good Macro] \$index]
  dict lappend classes pad [lindex [dict get \$good Pad] \$index]
}
check_power_groups load [read_power_groups $1] \$classes
EOF
}

table() {
  python3 scripts/power_table.py "$1" "$work/table.rst" 38
}

# Good inputs
accepted=0
expect_pass() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1 || { cat "$work/$name.log"; fail "the good $name was refused"; }
  accepted=$((accepted + 1))
}
expect_pass groups reader "$(classes_of "$groups")"
expect_pass marks reader "bench_marks $marks"
expect_pass saif reader "saif_duration_ps $work/good.saif"
expect_pass table table "$log"

# Bad inputs, each with the message that must refuse it
refused=0
cases=0
expect_refusal() {
  local name=$1 message=$2
  shift 2
  cases=$((cases + 1))
  if "$@" > "$work/$name.log" 2>&1; then
    echo "accepted: $name"
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "refused: $name ($(grep -m 1 -o "POWER FAIL: .*" "$work/$name.log"))"
    refused=$((refused + 1))
  else
    echo "refused for another reason: $name"
    cat "$work/$name.log"
  fi
}

grep -v '^Clock ' "$groups" > "$work/no_clock.txt"
expect_refusal "group row missing" "no Clock row" reader "read_power_groups $work/no_clock.txt"

awk '$1 == "Macro" {$2 = "-nan"} {print}' "$groups" > "$work/nan_figure.txt"
expect_refusal "group figure not a number" "unparsed Macro figure" reader "read_power_groups $work/nan_figure.txt"

awk '$1 == "Pad" {$5 = ""} {print}' "$groups" > "$work/short_row.txt"
expect_refusal "group row short of a column" "unparsed Pad row" reader "read_power_groups $work/short_row.txt"

awk '$1 == "Sequential" {$2 = sprintf("%.6e", 2 * $2)} {print}' "$groups" > "$work/moved_figure.txt"
expect_refusal "groups against the cell classes" "Clock+Sequential+Combinational gives" \
  reader "$(classes_of "$work/moved_figure.txt")"

grep -v '^FIGURE load_end_ns' "$marks" > "$work/no_mark.log"
expect_refusal "window mark missing" "no FIGURE load_end_ns" reader "bench_marks $work/no_mark.log"

sed 's/^FIGURE idle_start_ns \([0-9]*\)$/FIGURE idle_start_ns \1x/' "$marks" > "$work/bad_mark.log"
expect_refusal "window mark not a number" "unparsed mark" reader "bench_marks $work/bad_mark.log"

grep -v '^(DURATION' "$work/good.saif" > "$work/no_duration.saif"
expect_refusal "SAIF without its duration" "no DURATION" reader "saif_duration_ps $work/no_duration.saif"

grep -v '^FIGURE load_sram_mw' "$log" > "$work/no_figure.log"
expect_refusal "table figure missing" "no FIGURE load_sram_mw" table "$work/no_figure.log"

sed 's/^FIGURE idle_clock_mw .*/FIGURE idle_clock_mw 1.2.3/' "$log" > "$work/bad_figure.log"
expect_refusal "table figure not a number" "unparsed line" table "$work/bad_figure.log"

sed 's/^FIGURE idle_clock_mw .*/FIGURE idle_clock_mw 0.000/' "$log" > "$work/wrong_figure.log"
expect_refusal "table groups against their sum" "clock, register and logic make" table "$work/wrong_figure.log"

grep -v '^POWER ' "$log" > "$work/no_verdict.log"
expect_refusal "table without a verdict" "0 verdicts" table "$work/no_verdict.log"

echo "power reports: $accepted good inputs accepted, $refused of $cases bad inputs refused"
[ "$refused" -eq "$cases" ] || exit 1
