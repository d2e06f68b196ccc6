#!/bin/bash
# Output path unit tests
cd "$(dirname "$0")/../../.." || exit 1
build=build/unit/output
mkdir -p "$build"
sources=(rtl/gmd_pkg.sv rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv rtl/infra/gmd_word_link.sv
         rtl/output/gmd_shard_queue.sv rtl/output/gmd_formatter.sv rtl/output/gmd_tx_mac.sv rtl/output/gmd_rgmii_tx.sv
         tb/sim/ecp5_models.sv tb/unit/output/tb_output.sv)
passed=0
failed=0

# OUTPUT_TESTS runs the named tests only, for a planted fault that names them
all_tests="tb_output tb_tx_flush tb_reserve"
tests=${OUTPUT_TESTS:-$all_tests}
wanted() { [[ " $tests " == *" $1 "* ]]; }
for test in $tests; do
  [[ " $all_tests " == *" $test "* ]] || { echo "FAIL  unknown test $test"; failed=$((failed + 1)); }
done

# Build the testbench
wanted tb_output && echo "building tb_output"
if wanted tb_output && ! verilator --binary --timing --timescale 1ns/1ps -Itb/unit/output -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_output -Mdir "$build/sim" -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL  build tb_output"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each clock pairing, every phase counted on its own
seed=1
configs=${CONFIGS:-"11111:8000 11110:8001 11112:7999 11000:8000"}
for config in $configs; do
  wanted tb_output || break
  state_period=${config%:*}
  tx_period=${config#*:}
  name="state ${state_period} ps tx ${tx_period} ps"
  echo "running $name"
  log="$build/run.$state_period.$tx_period.log"
  capture="$build/capture.$state_period.$tx_period"
  rm -rf "$capture"
  mkdir -p "$capture"
  timeout 600 "$build/sim/sim" +verilator+seed+$seed +seed=$seed +state_period="$state_period" \
    +tx_period="$tx_period" +capture="$capture" 2>&1 | tee "$log" | grep --line-buffered -E '^(running|  )'
  status=${PIPESTATUS[0]}
  while read -r result; do
    case $result in
      pass*) echo "$result ($name)"; passed=$((passed + 1)) ;;
      FAIL*) echo "$result ($name)"; failed=$((failed + 1)) ;;
    esac
  done < <(grep -E '^(pass|FAIL) ' "$log")
  if [ $status -ne 0 ] || ! grep -q '^PASS$' "$log"; then
    grep -E '^FAIL' "$log" | head -10
    echo "FAIL  $name (exit $status)"
    failed=$((failed + 1))
  fi

  # Parse the same frames with the reference model
  echo "running model frame check ($name)"
  if python3 tb/unit/output/check_frames.py "$capture" > "$capture.log" 2>&1; then
    grep -E '^  ' "$capture.log"
    echo "pass model frame check ($name)"
    passed=$((passed + 1))
  else
    grep -E 'FAIL' "$capture.log" | head -8
    echo "FAIL model frame check ($name)"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

if wanted tb_tx_flush; then
  bash tb/unit/common/directed.sh "$build" tb_tx_flush rtl/output/gmd_tx_mac.sv "s/entry_missing <= !arrived_valid;/entry_missing <= 1'b0;/" \
    'FAIL flush before the first entry: frame ends with TX_ER' rtl/gmd_pkg.sv rtl/output/gmd_tx_mac.sv tb/unit/output/tb_tx_flush.sv \
    && passed=$((passed + 1)) || failed=$((failed + 1))
fi
if wanted tb_tx_flush; then
  bash tb/unit/common/directed.sh "$build" tb_tx_flush rtl/output/gmd_tx_mac.sv "s/count_aborts <= frame_cut;/count_aborts <= 1'b0;/" \
    'FAIL flush after the first record: counted in SHARD_ABORTS' rtl/gmd_pkg.sv rtl/output/gmd_tx_mac.sv tb/unit/output/tb_tx_flush.sv \
    && passed=$((passed + 1)) || failed=$((failed + 1))
fi

# Reservation testbench, first with two planted faults it must catch, then
# on more seeds and clock pairings
reserve_sources=(rtl/gmd_pkg.sv rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv rtl/infra/gmd_word_link.sv
                 rtl/output/gmd_shard_queue.sv rtl/output/gmd_formatter.sv rtl/output/gmd_tx_mac.sv
                 rtl/output/gmd_rgmii_tx.sv tb/sim/ecp5_models.sv tb/unit/output/tb_reserve.sv)
if wanted tb_reserve; then
  bash tb/unit/common/directed.sh "$build" tb_reserve rtl/output/gmd_shard_queue.sv \
    "s/read_address + entry_stretch - 1'b1;/read_address + entry_stretch;/" \
    'FAIL block of 0 records: every record in order' "${reserve_sources[@]}" \
    && passed=$((passed + 1)) || failed=$((failed + 1))
fi
if wanted tb_reserve; then
  bash tb/unit/common/directed.sh "$build" tb_reserve rtl/output/gmd_shard_queue.sv \
    "s/assign at_fill = block_on \&\& publish == block_fill \&\& !fill_done;/assign at_fill = 1'b0;/" \
    'FAIL records behind an open block: every record in order' "${reserve_sources[@]}" \
    && passed=$((passed + 1)) || failed=$((failed + 1))
fi

seed=2
for config in $configs; do
  wanted tb_reserve || break
  state_period=${config%:*}
  tx_period=${config#*:}
  name="reservation seed $seed, state ${state_period} ps tx ${tx_period} ps"
  echo "running $name"
  log="$build/reserve.$seed.log"
  timeout 300 "$build/tb_reserve/sim/sim" +seed=$seed +state_period="$state_period" +tx_period="$tx_period" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "pass $name: $(grep -E '^[0-9]+ passed' "$log")"
    passed=$((passed + 1))
  else
    grep -E '^FAIL' "$log" | head -5
    echo "FAIL $name (exit $status)"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
