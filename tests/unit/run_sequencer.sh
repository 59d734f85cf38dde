#!/usr/bin/env bash
# Sequencer unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# SIMULATOR names the command that compiles and runs: SIMULATOR TOP ARGUMENT_FILE.
# Another copy of the RTL can be tested with SEQUENCER_RTL, built in SEQUENCER_BUILD.
if [ -z "${SIMULATOR:-}" ]; then
  echo "run_sequencer: FAIL, no simulator given in SIMULATOR"
  exit 1
fi
rtl_folder=$(cd "${SEQUENCER_RTL:-$root/rtl}" && pwd)
build=${SEQUENCER_BUILD:-$root/build/sequencer}
mkdir -p "$build"
build=$(cd "$build" && pwd)
echo "testing $rtl_folder/symbol_sequencer.sv in $build"

echo "== lint"
if ! verilator --lint-only -Wall "$rtl_folder/symbol_sequencer.sv" --top-module symbol_sequencer; then
  echo "run_sequencer: FAIL lint symbol_sequencer"
  exit 1
fi
echo "lint symbol_sequencer clean"

# One run a seed, each from an unknown start
run() {
  local seed=$1
  local arguments=$build/seed$seed.f
  local log=$build/seed$seed.log
  printf '%s\n' "$rtl_folder/symbol_sequencer.sv" "$root/tests/unit/sequencer_tb.sv" > "$arguments"
  echo "== run seed $seed"
  set +e
  # shellcheck disable=SC2086
  SIM_SEED=$seed $SIMULATOR sequencer_tb "$arguments" > "$log" 2>&1
  local status=$?
  set -e
  grep "sequencer_tb:" "$log" || true
  if [ $status -ne 0 ] || ! grep -q "^sequencer_tb: PASS" "$log"; then
    tail -5 "$log"
    echo "run_sequencer: FAIL seed $seed, log in $log"
    exit 1
  fi
}

run 1
run 2

echo "run_sequencer: PASS"
