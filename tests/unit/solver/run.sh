#!/bin/sh
# Builds the solver unit bench and runs it on every solver case; exits non-zero on any mismatch.
set -e
cd "$(dirname "$0")/../../.."
build=${SOLVER_BUILD:-build/solver/unit}
mkdir -p "$build"
timeout 600 verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module solver_tb -Mdir "$build" -o solver_tb \
  rtl/tuberose_pkg.sv rtl/sync_2ff.sv tb/cells/sg13g2_slgcp_1.v rtl/clock_gate.sv \
  rtl/tach_timestamp.sv rtl/sample_timer.sv \
  rtl/solver_multiplier.sv rtl/solver_divider.sv rtl/angle_solver.sv \
  tests/unit/solver/solver_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
cases=$(ls tests/cases/solver_*.txt)
[ -n "$cases" ] || { echo "no solver cases"; exit 1; }
for case in $cases; do
  log="$build/$(basename "$case" .txt).log"
  timeout 300 "$build/solver_tb" +case="$case" +instants="${log%.log}.instants" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "MISMATCH\|BENCH FAIL" "$log"; then
    echo "PASS $case: $(grep '^case' "$log")"
  else
    echo "FAIL $case"
    grep "MISMATCH\|BENCH FAIL" "$log" | head -8
    status=1
  fi
done

# results of sines filtered at the instants of the centre case, against the sines at the step times
if ! python3 tests/unit/solver/centre_check.py tests/cases/solver_centre.txt "$build/solver_centre.instants"; then
  echo "FAIL centre check"
  status=1
fi
# the same shaft and samples with and without the longest ADC latency
if ! python3 tests/unit/solver/latency_check.py tests/cases/solver_latency_zero.txt "$build/solver_latency_zero.instants" \
    tests/cases/solver_latency.txt "$build/solver_latency.instants"; then
  echo "FAIL latency check"
  status=1
fi
exit $status
