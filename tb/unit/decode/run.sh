#!/bin/bash
# Build and run the decoder testbench
set -u
cd "$(dirname "$0")/../../.." || exit 1
build=build/unit/decode
mkdir -p "$build"

echo "decode: generating packets"
python3 tb/unit/decode/decode_cases.py generate "$build" || { echo "0 passed, 1 failed"; exit 1; }

echo "decode: building with Verilator"
verilator --binary --timing -Wall -Wno-fatal --timescale 1ns/1ps \
  -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module tb_decode --Mdir "$build/obj" -o tb_decode \
  rtl/gmd_pkg.sv rtl/rx/gmd_rx_mac.sv rtl/decode/gmd_decoder.sv tb/unit/decode/tb_decode.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
grep '%Warning' "$build/build.log" | grep -v 'rtl/gmd_pkg.sv' | head -20

echo "decode: simulating"
timeout 300 "$build/obj/tb_decode" +stimulus="$build/stimulus.txt" +events="$build/events.txt" \
  > "$build/sim.log" 2>&1 || { tail -20 "$build/sim.log"; echo "0 passed, 1 failed"; exit 1; }
if grep -q '%Error' "$build/sim.log"; then
  grep '%Error' "$build/sim.log" | head -5
  echo "0 passed, 1 failed"
  exit 1
fi

echo "decode: checking"
python3 tb/unit/decode/decode_cases.py check "$build"
