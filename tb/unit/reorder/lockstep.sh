#!/bin/bash
# Reorder buffer lockstep against an earlier revision
cd "$(dirname "$0")/../../.." || exit 1
revision=${1:?usage: tb/unit/reorder/lockstep.sh REVISION [BUILD]}
build=${2:-build/unit/reorder_lockstep}
mkdir -p "$build"
sources=(rtl/gmd_pkg.sv rtl/common/gmd_sync.sv rtl/common/gmd_reset_sync.sv rtl/common/gmd_gray_queue.sv)
flags=(--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_reorder)
passed=0
failed=0

# Take the reference unit from the revision under its own name
echo "taking gmd_reorder from $revision"
if ! git show "$revision:rtl/reorder/gmd_reorder.sv" > "$build/reference.sv"; then
  echo "FAIL  no gmd_reorder at $revision"
  exit 1
fi
sed -i 's/^module gmd_reorder$/module gmd_reorder_reference/' "$build/reference.sv"
if ! grep -q '^module gmd_reorder_reference$' "$build/reference.sv"; then
  echo "FAIL  reference module not renamed"
  exit 1
fi

# Build one pair, the unit under test with the reference bound inside it
build() {
  local dir=$1 unit=$2
  echo "building $dir"
  rm -rf "${build:?}/$dir"
  if ! verilator "${flags[@]}" -Mdir "$build/$dir" -o sim "${sources[@]}" "$build/reference.sv" "$unit" \
      tb/unit/reorder/tb_reorder_lockstep.sv tb/unit/reorder/tb_reorder.sv > "$build/$dir.build.log" 2>&1; then
    tail -20 "$build/$dir.build.log"
    echo "FAIL  build $dir"
    failed=$((failed + 1))
    return 1
  fi
}

# Run the clock ratios of the unit tests and count the mismatches of each
run() {
  local dir=$1 expect=$2
  local seed=1 config wr_period rd_period pop_percent log summary count
  for config in "8000 11111 100" "8000 11111 40" "7992 11123 70" "8008 8333 100" "8000 33333 60"; do
    read -r wr_period rd_period pop_percent <<< "$config"
    log="$build/$dir.$seed.log"
    echo "running $dir, receive $wr_period ps state $rd_period ps head taken $pop_percent%"
    timeout 300 "$build/$dir/sim" +verilator+seed+$seed +wr_period="$wr_period" +rd_period="$rd_period" +bursts=60 \
      +pop_percent="$pop_percent" > "$log" 2>&1
    summary=$(grep '^LOCKSTEP [0-9]* mismatches over [1-9][0-9]* state clocks$' "$log")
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

if build pair rtl/reorder/gmd_reorder.sv; then
  run pair same
fi

# Plant a held-packet take settled from the registered takeable flag, a
# clock late, which still passes the unit tests and must show here
mkdir -p "$build/late"
sed "/select_go <= /s/|held_takeable_now/any_takeable/" rtl/reorder/gmd_reorder.sv > "$build/late/gmd_reorder.sv"
if cmp -s rtl/reorder/gmd_reorder.sv "$build/late/gmd_reorder.sv"; then
  echo "FAIL  planted fault did not apply"
  failed=$((failed + 1))
elif build late_pair "$build/late/gmd_reorder.sv"; then
  run late_pair apart
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
