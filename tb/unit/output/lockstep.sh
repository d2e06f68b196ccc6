#!/bin/bash
# Formatter lockstep against an earlier revision, with no marker or fill
cd "$(dirname "$0")/../../.." || exit 1
revision=${1:?usage: tb/unit/output/lockstep.sh REVISION [BUILD]}
build=${2:-build/unit/output_lockstep}
mkdir -p "$build"
sources=(rtl/gmd_pkg.sv rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv rtl/common/gmd_gray_queue.sv
         rtl/infra/gmd_word_link.sv rtl/output/gmd_shard_queue.sv)
tail_sources=(rtl/output/gmd_tx_mac.sv rtl/output/gmd_rgmii_tx.sv tb/sim/ecp5_models.sv
              tb/unit/output/tb_formatter_lockstep.sv tb/unit/output/tb_output.sv)
flags=(--binary --timing --timescale 1ns/1ps -Itb/unit/output -Wno-fatal -Wno-lint -Wno-style --top-module tb_output)
passed=0
failed=0

# Take the reference formatter from the revision under its own name
echo "taking gmd_formatter from $revision"
if ! git show "$revision:rtl/output/gmd_formatter.sv" > "$build/reference.sv"; then
  echo "FAIL  no gmd_formatter at $revision"
  exit 1
fi
sed -i 's/^module gmd_formatter$/module gmd_formatter_reference/' "$build/reference.sv"
if ! grep -q '^module gmd_formatter_reference$' "$build/reference.sv"; then
  echo "FAIL  reference module not renamed"
  exit 1
fi

# Build one pair, the formatter under test with the reference bound inside it
build() {
  local dir=$1 unit=$2
  echo "building $dir"
  rm -rf "${build:?}/$dir"
  if ! verilator "${flags[@]}" -Mdir "$build/$dir" -o sim "${sources[@]}" "$build/reference.sv" "$unit" \
      "${tail_sources[@]}" > "$build/$dir.build.log" 2>&1; then
    tail -20 "$build/$dir.build.log"
    echo "FAIL  build $dir"
    failed=$((failed + 1))
    return 1
  fi
}

# Run the clock pairings of the unit test and count the mismatches of each
run() {
  local dir=$1 expect=$2
  local seed=1 config state_period tx_period log summary count
  for config in ${CONFIGS:-11111:8000 11110:8001 11112:7999 11000:8000}; do
    state_period=${config%:*}
    tx_period=${config#*:}
    log="$build/$dir.$seed.log"
    echo "running $dir, state $state_period ps tx $tx_period ps"
    timeout 900 "$build/$dir/sim" +verilator+seed+$seed +seed=$seed +state_period="$state_period" \
      +tx_period="$tx_period" > "$log" 2>&1
    summary=$(grep -E '^LOCKSTEP [0-9]+ mismatches over [1-9][0-9]* state clocks' "$log")
    count=$(echo "$summary" | awk '{print $2}')
    if [ -z "$count" ]; then
      echo "FAIL  $dir: no lockstep summary"
      failed=$((failed + 1))
    elif [ "$expect" = same ] && [ "$count" -eq 0 ] && grep -q '^PASS$' "$log"; then
      echo "pass  $summary"
      passed=$((passed + 1))
    elif [ "$expect" = apart ] && [ "$count" -gt 0 ]; then
      grep -m 1 'LOCKSTEP mismatch' "$log"
      echo "pass  planted fault caught, $summary"
      passed=$((passed + 1))
      return
    elif [ "$expect" = same ]; then
      grep -m 3 -E 'LOCKSTEP mismatch|FAIL' "$log"
      echo "FAIL  $dir: $summary"
      failed=$((failed + 1))
    fi
    seed=$((seed + 1))
  done
  [ "$expect" = same ] || { echo "FAIL  planted fault not caught"; failed=$((failed + 1)); }
}

if build pair rtl/output/gmd_formatter.sv; then
  run pair same
fi

# Plant a free figure that ignores the held record, which the unit test
# also catches, and which must show here within the first clock pairing
mkdir -p "$build/planted"
sed "s/else if (counted || held) free_records\[k\] <= whole\[1\];/else if (counted) free_records[k] <= whole[1];/" \
  rtl/output/gmd_formatter.sv > "$build/planted/gmd_formatter.sv"
if cmp -s rtl/output/gmd_formatter.sv "$build/planted/gmd_formatter.sv"; then
  echo "FAIL  planted fault did not apply"
  failed=$((failed + 1))
elif build planted_pair "$build/planted/gmd_formatter.sv"; then
  CONFIGS=11111:8000 run planted_pair apart
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
