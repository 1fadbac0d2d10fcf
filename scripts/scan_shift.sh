#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [iqc_tile | jizera_iqc]
# SCAN_ODB and SCAN_CHAINS_TSV replace the level's database and chain list.
set -euo pipefail
cd "$(dirname "$0")/.."

level="${1:-iqc_tile}"

fail() {
  echo "scan_shift $level: FAIL ($1)"
  exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
[ -d "$models" ] || fail "no cell models in $models"

folder="build/scripts/scan_shift/$level"
rm -rf "$folder"
mkdir -p "$folder"

# database and chain list of the level
latest_db() {
  if [ -f "build/$1/final.odb" ]; then
    echo "build/$1/final.odb"
  else
    echo "build/$1/placed.odb"
  fi
}
odb="${SCAN_ODB:-$(latest_db "$level")}"
chains="${SCAN_CHAINS_TSV:-build/$level/scan_chains.tsv}"
[ -f "$odb" ] || fail "$odb missing"
[ -f "$chains" ] || fail "$chains missing"

# netlists
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so the netlists are simulated with RVT names.
# Instances without connections (fillers and taps, about 2 million at the
# top) are left out: with them, one run of the top had not ended after 50 minutes.
write_netlist() {
  echo "read_db $1
write_verilog $2.openroad.v" > "$2.tcl"
  openroad -no_init -no_splash -threads 2 -exit "$2.tcl" > "$2.log" 2>&1 || fail "netlist of $1 not written"
  sed -E -e '/^ *[A-Za-z0-9_]+ [^ ]+ \(\);$/d' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$2.openroad.v" > "$2.v"
}
write_netlist "$odb" "$folder/$level"
netlists=("$folder/$level.v")
tile_options=()
if [ "$level" = jizera_iqc ]; then
  tile_odb="$(latest_db iqc_tile)"
  [ -f "$tile_odb" ] || fail "$tile_odb missing"
  [ -f build/iqc_tile/scan_chains.tsv ] || fail "build/iqc_tile/scan_chains.tsv missing"
  write_netlist "$tile_odb" "$folder/iqc_tile"
  netlists+=("$folder/iqc_tile.v" sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v)
  tile_options=(--tiles 8 --tile-chains build/iqc_tile/scan_chains.tsv)
fi

# bench
lengths=$(python3 tests/scan/scan_bench.py --netlist "$folder/$level.v" --module "$level" \
  --chains "$chains" "${tile_options[@]}" \
  --instance "$folder/dut_instance.svh" --lengths "$folder/lengths.hex") || fail "bench not written"
chain_count=$(wc -w <<< "$lengths")
longest=$(tr ' ' '\n' <<< "$lengths" | sort -n | tail -n 1)
echo "scan_shift $level: $chain_count chains of $lengths flops from $odb"

iverilog -g2012 -s scan_shift_tb -o "$folder/scan_shift.vvp" -I "$folder" \
  -P scan_shift_tb.CHAINS="$chain_count" -P scan_shift_tb.LONGEST="$longest" \
  tests/scan/scan_shift_tb.sv "${netlists[@]}" \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v \
  > "$folder/build.log" 2>&1 || { grep -m5 -i error "$folder/build.log"; fail "build"; }

# Icarus before version 13 leaves the delayed signals of the kit's timing
# checks undriven, so every cell model would read X. Such a build is refused.
if grep -q "will not be driven" "$folder/build.log"; then
  fail "$(command -v iverilog) does not drive the cell models' delayed signals"
fi

status=0
# The top's run (about 314,000 cells with its tiles) had not ended within
# an hour, so it may take four.
limit=3600
[ "$level" = jizera_iqc ] && limit=14400
(cd "$folder" && timeout "$limit" vvp -n scan_shift.vvp > run.log 2>&1) || status=$?
grep -v '\$finish' "$folder/run.log" || true
[ "$status" -eq 124 ] && fail "time-out"
[ "$status" -eq 0 ] || fail "simulator exit $status"
[ "$(tail -n 2 "$folder/run.log" | grep -c '^SCAN_SHIFT PASS$')" -eq 1 ] || fail "pattern not returned at scan_out"
echo "scan_shift $level: PASS"
