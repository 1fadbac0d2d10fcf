#!/usr/bin/env bash
# Measures the adaptation loop at the tile registers: cycles from a word in a
# tile's output register to the change that its tap update makes in every
# tile's coefficient register. Usage: scripts/loop_latency.sh [bound]
set -euo pipefail
cd "$(dirname "$0")/.."

bound="${1:-12}"
folder=build/loop_latency
mkdir -p "$folder"

rtl=(rtl/iqc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/iqc_pkg.sv$'))
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module loop_latency_tb --Mdir "$folder/obj" -o loop_latency -j 3 \
  "${rtl[@]}" sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v tb/ICGx1_ASAP7_75t_L.sv tb/loop_latency_tb.sv \
  > "$folder/build.log" 2>&1 || { grep -m5 '%Error' "$folder/build.log"; echo "loop latency: build failed"; exit 1; }

"$folder/obj/loop_latency" | tee "$folder/run.log"

cycles=$(sed -n 's/^loop_latency_cycles \([0-9][0-9]*\)$/\1/p' "$folder/run.log")
if [ -z "$cycles" ]; then
  echo "loop latency: not measured"
  exit 1
fi
if [ "$cycles" -gt "$bound" ]; then
  echo "loop latency: $cycles cycles, over the bound of $bound"
  exit 1
fi
echo "loop latency: $cycles cycles, within the bound of $bound"
