#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

usage() {
  echo "usage: reset_x.sh rtl RTL_FOLDER OUT | reset_x.sh netlist NETLIST OUT" >&2
  echo "       SIMULATOR names the command that compiles and runs: SIMULATOR TOP ARGUMENT_FILE" >&2
  exit 2
}
[ $# -eq 3 ] || usage
kind=$1
source=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "reset_x: FAIL, $*"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "no simulator given in SIMULATOR"
command -v "${SIMULATOR%% *}" > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/sky130A/libs.ref
srams=(
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
)
samples=$root/tests/cases/workload.in
mkdir -p "$out"
arguments=$out/reset_x.f

# Sources: the RTL as listed for the design, or a netlist on the kit's cell models
case $kind in
  rtl)
    [ -d "$source" ] || fail "missing RTL folder $source"
    files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$root/design.json") || fail "cannot read the file list in design.json"
    sources=()
    for file in $files; do
      sources+=("$(cd "$source" && pwd)/${file#rtl/}")
    done
    sources+=("$root/tests/unit/cells/sky130_fd_sc_hd__sdlclkp_2.v")
    : > "$arguments"
    ;;
  netlist)
    [ -f "$source" ] || fail "missing netlist $source"
    sources=(
      "$kit/sky130_fd_sc_hd/verilog/primitives.v"
      "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
      "$(cd "$(dirname "$source")" && pwd)/$(basename "$source")"
    )
    printf '+define+FUNCTIONAL\n+define+UNIT_DELAY=\n' > "$arguments"
    ;;
  *)
    usage
    ;;
esac
sources+=("${srams[@]}" "$root/tb/reset_x_tb.sv")
[ -f "$samples" ] || fail "missing $samples"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$arguments"
done
echo "+samples=$samples" >> "$arguments"

# Run, keeping the SRAM models' access messages out of the log
log=$out/reset_x.log
echo "reset_x: simulating $kind $source, log in $log"
start=$(date +%s.%N)
# shellcheck disable=SC2086
$SIMULATOR reset_x_tb "$arguments" 2>&1 | grep --line-buffered -v -e ' Reading .*addr' -e ' Writing .*addr' \
  | tee "$log" | grep --line-buffered '^RESETX' | sed 's/^/  /'
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)
printf 'reset_x: simulation took %.1f s, exit %d\n' "$seconds" "$status"

if [ "$status" -eq 0 ] && grep -q '^RESETX PASS' "$log" && ! grep -q '^RESETX FAIL' "$log"; then
  echo "reset_x: PASS ($kind)"
  exit 0
fi
grep -q '^RESETX' "$log" || tail -20 "$log"
echo "reset_x: FAIL ($kind)"
exit 1
