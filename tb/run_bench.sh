#!/usr/bin/env bash
# Top-level testbench runs
set -u

cd "$(dirname "$0")/.."
period_ns=12.82

# Set BENCH_DIR for another build folder and BENCH_CASES for cases kept elsewhere
build=${BENCH_DIR:-build/bench}
cases=${BENCH_CASES:-tests/cases}
mkdir -p "$build"

# Stop windows of STATUS 0x3 on case workload, from the model's --hold-words 16,24,32
windows="+hold_words=16 +stop_windows=17147:17148,17275:17276,17403:17404"

# Runs, as they stand in the sign-off configuration
runs=(
  "+test=workload"
  "+test=registers"
  "+test=core_reset"
  "+test=apb_reset"
  "+test=backpressure"
  "+test=wrong_index"
  "+test=long_lock"
  "+test=random_gaps +seed=1 +case=noisy"
  "+test=random_gaps +seed=2 +case=high_amplitude"
  "+test=reset_pulse"
  "+test=bit_order"
  "+test=input_wait $windows"
)

# Parts of input_wait, which run alone only when named
parts=(
  "+test=identifier"
  "+test=no_input"
  "+test=input_starved"
  "+test=input_resumed"
  "+test=starved_reset"
  "+test=hold_window $windows"
)

# Pick runs by name, as in: tb/run_bench.sh workload core_reset
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}" "${parts[@]}"; do
    for want in "$@"; do
      case "$run" in
        "+test=$want"*) selected+=("$run") ;;
      esac
    done
  done
  runs=("${selected[@]}")
fi

# Set BENCH_BUILD=0 to run the last build again
if [ "${BENCH_BUILD:-1}" = 0 ]; then
  echo "using the last build in $build"
elif ! echo "building the testbench in $build" || ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
    -f tb/bench.f --top-module toadflax_tb \
    -Mdir "$build/obj" -o toadflax_tb > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # Drop the SRAM models' access messages, which sign-off turns off
  # shellcheck disable=SC2086
  "$build/obj/toadflax_tb" $run "+cases=$cases" "+period_ns=$period_ns" 2>&1 \
    | grep -v -e ' Reading .*addr' -e ' Writing .*addr' > "$log"
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Take the last line before the simulator's own closing report
  last=$(sed -e '/^- .*: Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" \
    | grep -v -e '^FIGURE ' -e '^ *$' | tail -n 1)

  # Pass only on a last line of BENCH PASS with no failure anywhere
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' \
        -e '\$readmem file not found' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-36s %s %6.2f s\n' "$name" "$result" "$seconds"
  grep -h -e '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$result" = FAIL ]; then
    grep -h -m 5 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
    echo "    log: $log"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
