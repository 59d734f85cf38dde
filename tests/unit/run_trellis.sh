#!/usr/bin/env bash
# Trellis unit test: branch-metric unit, ACS array and register exchange against the model
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRELLIS_BUILD:-$root/build/trellis}
threads=${TRELLIS_THREADS:-2}
defines=${TRELLIS_DEFINES:-}
mkdir -p "$build"

for tool in python3 verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_trellis: $tool not found" >&2
    exit 1
  fi
done

# Make one case: samples from the modulator, traces from the model
make_case() {
  local name=$1
  local modulator_args=$2
  local model_args=$3
  local dir=$build/$name
  mkdir -p "$dir"
  echo "run_trellis: case $name"
  # shellcheck disable=SC2086
  python3 "$root/model/modulator.py" $modulator_args --out "$dir/samples.hex"
  # shellcheck disable=SC2086
  python3 "$root/model/toadflax_model.py" --input "$dir/samples.hex" --out "$dir/traces" \
    --traces $model_args
}

# An index slip on each index, with the carrier and timing loops off
make_case slip "--symbols 800 --seed 11 --ebn0 6 --start-index 5" "--ctrl 4 --threshold 29000"

# Open loops, so that one set falls behind and takes the offset: label 1 at phase 0,
# label 0 at a phase of pi/16
make_case lag1 "--symbols 1800 --seed 7 --ebn0 12 --start-index 4" "--ctrl 0"
make_case lag0 "--symbols 1900 --seed 7 --ebn0 12 --start-index 4 --carrier-phase 0.19635" "--ctrl 0"

# Check that each case holds what it is meant to exercise
python3 - "$build" <<'EOF'
import sys

build = sys.argv[1]


def rows(case, name):
    with open("%s/%s/traces/%s" % (build, case, name)) as f:
        return [line.split() for line in f if not line.startswith("//")]


repeats = {r[1] for r in rows("slip", "symbol.hex") if r[2] == "1"}
if repeats != {"0", "1"}:
    sys.exit("run_trellis: case slip has no repeat of each index (%s)" % sorted(repeats))
for case, flag in (("lag1", "2"), ("lag0", "1")):
    flags = {r[-1] for r in rows(case, "best.hex")}
    if flag not in flags:
        sys.exit("run_trellis: case %s never sets lag flag %s" % (case, flag))
print("run_trellis: slip repeats both indices, lag1 and lag0 set both lag flags")
EOF

# Build the bench
echo "run_trellis: building with Verilator"
# shellcheck disable=SC2086
verilator --binary --timing --assert -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-UNUSEDPARAM $defines \
  --top-module trellis_tb --Mdir "$build/obj" -o trellis_tb \
  "$root/rtl/toadflax_pkg.sv" \
  "$root/rtl/toadflax_tables_pkg.sv" \
  "$root/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_2.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/symbol_sequencer.sv" \
  "$root/rtl/bmu_correlator.sv" \
  "$root/rtl/bmu_branch.sv" \
  "$root/rtl/bmu.sv" \
  "$root/rtl/acs_unit.sv" \
  "$root/rtl/acs_best.sv" \
  "$root/rtl/acs_array.sv" \
  "$root/rtl/register_exchange.sv" \
  "$root/tests/unit/trellis_tb.sv" >"$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log" >&2
    exit 1
  }

# Run each case with stalled slots
passed=0
failed=0
for run in "slip 20 1" "lag1 15 2" "lag0 25 3"; do
  read -r name stall seed <<<"$run"
  echo "run_trellis: running $name with $stall% stalled slots"
  if "$build/obj/trellis_tb" "+traces=$build/$name/traces" "+stall=$stall" \
      "+verilator+seed+$seed" | tee "$build/$name.log"; then
    if grep -q "trellis_tb: PASS" "$build/$name.log"; then
      passed=$((passed + 1))
      continue
    fi
  fi
  failed=$((failed + 1))
done

echo "run_trellis: $passed passed, $failed failed"
test "$failed" -eq 0
