#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh ss|ff|tt func|shift
# FLAT_TILE_NETLIST, FLAT_TILE_SPEF, FLAT_TOP_NETLIST and FLAT_TOP_SPEF
# replace the routed files, FLAT_FOLDER the folder of the log.
set -euo pipefail
cd "$(dirname "$0")/.."

corner="${1:-}"
mode="${2:-}"

fail() {
  echo "flat_timing $mode $corner: FAIL ($1)"
  exit 1
}

case "$corner" in ss | ff | tt) ;; *) fail "the corner must be ss, ff or tt" ;; esac
case "$mode" in func | shift) ;; *) fail "the mode must be func or shift" ;; esac
for tool in sta make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "no ASAP7 platform under \$FLOW_HOME"

# the corner's cell libraries, as the flow lists them, with the RVT flavor
# that the top's hold ECO takes (flow/eco_vt.mk)
variable="$(tr a-z A-Z <<< "$corner")_LIB_FILES"
libraries=$(make -s --no-print-directory -f flow/asap7.mk -f flow/eco_vt.mk \
  --eval "libraries: ; @echo \$($variable) \$(ECO_VT_$variable)" libraries) ||
  fail "no library list from flow/asap7.mk and flow/eco_vt.mk"
[ -n "$libraries" ] || fail "flow/asap7.mk lists no $corner libraries"

folder="${FLAT_FOLDER:-build/scripts/flat_timing}"
mkdir -p "$folder"
log="$folder/${mode}_$corner.log"

# Eight tiles with their parasitics take about 10 GB and a few minutes.
status=0
FLAT_CORNER="$corner" FLAT_LIBRARIES="$libraries" FLAT_FOLDER="$folder" SIGNOFF_MODE="$mode" \
  timeout 7200 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1 || status=$?

grep -E '^(PASS|FAIL|info) ' "$log" || true
verdict=$(grep -E "^flat_timing $mode $corner: (PASS|FAIL)" "$log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  grep -m 5 -E '^Error' "$log" || true
  fail "sta stopped with status $status before a verdict, see $log"
fi
echo "$verdict"
[[ "$verdict" == *": PASS"* ]] || exit 1
[ "$status" -eq 0 ] || fail "sta exited with status $status after its verdict"
