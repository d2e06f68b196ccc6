#!/bin/bash
# Build and run the receive capture and MAC testbench
set -u
cd "$(dirname "$0")/../../.." || exit 1
build=build/unit/rx
mkdir -p "$build"

echo "rx: generating frames"
python3 tb/unit/rx/rx_cases.py generate "$build" || { echo "0 passed, 1 failed"; exit 1; }

echo "rx: building with Verilator"
verilator --binary --timing -Wall -Wno-fatal --timescale 1ns/1ps \
  -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-MULTITOP \
  --top-module tb_rx --Mdir "$build/obj" -o tb_rx \
  rtl/rx/gmd_rgmii_rx.sv rtl/rx/gmd_rx_mac.sv tb/sim/ecp5_models.sv tb/unit/rx/tb_rx.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
grep '%Warning' "$build/build.log" | grep -v 'tb/sim/' | head -20

echo "rx: simulating"
timeout 300 "$build/obj/tb_rx" +stimulus="$build/stimulus.txt" +events="$build/events.txt" \
  > "$build/sim.log" 2>&1 || { tail -20 "$build/sim.log"; echo "0 passed, 1 failed"; exit 1; }

echo "rx: checking"
python3 tb/unit/rx/rx_cases.py check "$build"
