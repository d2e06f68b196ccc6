#!/bin/bash
# Engine rate in a top-level session
cd "$(dirname "$0")/../../.." || exit 1
plant=0
if [ "${1:-}" = --plant ]; then
  plant=1
  shift
fi
session=${1:-rates_burst}
build=build/unit/engine/rates
[ "$plant" -eq 1 ] && build=build/unit/engine/rates-plant
folder=$PWD/$build/$session
export PYTHONPATH=$PWD/model
hold_limit=1.0
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# Generate and predict the session
echo "generating $session in $folder"
rm -rf "$folder"
mkdir -p "$folder"
if ! python3 -m gmd_model gen "$session" --out "$folder" --no-predict > "$folder/gen.log" 2>&1 ||
   ! python3 -m gmd_model predict "$folder" > "$folder/predict.log" 2>&1; then
  tail -5 "$folder/gen.log" "$folder/predict.log"
  result 1 "session generation"
  finish
fi
mkdir -p "$folder/captured"

# Build the session testbench with the probe bound into the engine
engine=rtl/engine/gmd_engine.sv
# Plant a ring that takes one operation at a time, which the hold check must catch
if [ "$plant" -eq 1 ]; then
  mkdir -p "$build/mutant"
  sed "s/+ (INDEX_BITS + 2)'(2) <= (INDEX_BITS + 2)'(ENTRIES)/+ (INDEX_BITS + 2)'(7) <= (INDEX_BITS + 2)'(ENTRIES)/" \
    "$engine" > "$build/mutant/gmd_engine.sv"
  if cmp -s "$engine" "$build/mutant/gmd_engine.sv"; then
    result 1 "planted ring limit applies"
    finish
  fi
  engine=$build/mutant/gmd_engine.sv
fi
sources=$(sh scripts/rtl_files.sh | sed "s|^rtl/engine/gmd_engine.sv\$|$engine|")
sources="$sources $(ls tb/sim/*.sv | sort) $(ls tb/top/*.sv | sort) tb/unit/engine/rate_probe.sv"
echo "building the session testbench with the rate probe in $build/obj"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -CFLAGS -O2 --top-module tb_top -GSWEEP_BEATS=65536 -Mdir "$build/obj" -o tb_top -j 8 $sources \
    > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  result 1 "testbench build"
  finish
fi

# Simulate, printing the progress lines
echo "simulating $session"
counters=$build/counters.list
python3 - "$counters" <<'EOF'
import sys
sys.path.insert(0, "scripts")
import run_sessions
run_sessions.write_counter_list(sys.argv[1])
EOF
[ -s "$counters" ] || { result 1 "counter list"; finish; }
timeout 1500 stdbuf -oL "$build/obj/tb_top" "+session=$folder" "+counters=$PWD/$counters" +sram_zero \
  2>&1 | tee "$folder/sim.log" | grep --line-buffered -E '^tb: [0-9.]+ us: frames|^tb: session complete'
grep -q '^tb: session complete.* 0 testbench errors$' "$folder/sim.log"
result $? "session $session completes without testbench errors"

# Compare every shard with the reference model
python3 -m gmd_model compare "$folder" > "$folder/compare.log" 2>&1
grep -E '^compare: [0-9]+ records' "$folder/compare.log"
grep -q '^compare: PASS$' "$folder/compare.log"
result $? "shards match the reference model"

# Show the rates measured at the pins
python3 scripts/release/rates.py "$folder" --total-rate 8e6 > "$folder/rates.log" 2>&1
grep -E 'unique updates out|M messages/s$' "$folder/rates.log"
grep -q 'unique updates out' "$folder/rates.log"
result $? "rates measured at the pins"

# Judge the hold that the engine puts on the merger
grep '^probe:' "$folder/sim.log"
held=$(grep -oP '^probe: held [0-9]+ cycles, \K[0-9.]+(?=% of the cycles offered)' "$folder/sim.log")
if [ -z "$held" ]; then
  result 1 "probe figures present"
  finish
fi
within=$(python3 -c "print(int(float('$held') <= $hold_limit))")
if [ "$plant" -eq 1 ]; then
  echo "planted ring limit: engine holds the merger for $held% of the offered cycles"
  [ "$within" -eq 0 ]
  result $? "hold check catches an engine limited to one operation"
else
  echo "engine holds the merger for $held% of the offered cycles, limit $hold_limit%"
  [ "$within" -eq 1 ]
  result $? "engine keeps up with the merger"
fi
finish
