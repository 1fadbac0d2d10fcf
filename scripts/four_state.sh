#!/usr/bin/env bash
# Usage: scripts/four_state.sh [iverilog options, such as -DSKIP_RESET]
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state: FAIL ($1)"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cell_models="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || fail "no cell models at $cell_models"

folder=build/scripts/four_state
mkdir -p "$folder"

# sources of the top and the macro models
sources=$(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"]))
print("\n".join(macro["model"] for macro in design["macros"] if macro.get("model")))
') || fail "design.json not read"
for file in $sources; do
  [ -f "$file" ] || fail "$file missing"
done

# The bench comes first so that its timescale covers the RTL, which has none.
iverilog -g2012 -s four_state_tb -o "$folder/four_state.vvp" "$@" \
  tests/four_state/four_state_tb.sv $sources tests/four_state/ICGx1_ASAP7_75t_L.v "$cell_models" \
  > "$folder/build.log" 2>&1 || { grep -m5 -i error "$folder/build.log"; fail "build"; }

# Icarus before version 13 leaves the delayed signals of the kit's timing
# checks undriven, so every cell model would read X. Such a build is refused.
if grep -q "will not be driven" "$folder/build.log"; then
  fail "$(command -v iverilog) does not drive the cell models' delayed signals"
fi

status=0
timeout 600 vvp -n "$folder/four_state.vvp" > "$folder/run.log" 2>&1 || status=$?
grep -v '^VCD\|\$finish' "$folder/run.log" || true
[ "$status" -eq 124 ] && fail "time-out"
[ "$status" -eq 0 ] || fail "simulator exit $status"
[ "$(tail -n 2 "$folder/run.log" | grep -c '^FOUR_STATE PASS$')" -eq 1 ] || fail "unknown or wrong outputs after reset"
echo "four_state: PASS"
