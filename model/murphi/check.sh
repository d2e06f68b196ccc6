#!/bin/bash
# Murphi model check

set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 MODEL.m BUILD_DIR [RESULTS]" >&2
  exit 2
fi

model_file=$1
build_dir=$2
results=${3:-}
name=$(basename "$model_file" .m)
limit_seconds=300
threads=${MODEL_THREADS:-3}

mkdir -p "$build_dir"
log=$build_dir/$name.log

record() {
  local line="$name $1"
  echo "model: $line"
  if [ -n "$results" ]; then
    touch "$results"
    {
      echo "# Written by model/murphi/check.sh: model, verdict, states, seconds"
      { grep -v -e "^$name " -e '^#' "$results" || true; echo "$line"; } | sort
    } > "$results.new"
    mv "$results.new" "$results"
  fi
}

fail() {
  echo "model: $name: $1"
  record "FAILED - -"
  exit 1
}

for tool in rumur gcc timeout bc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$model_file" ] || fail "$model_file not found"

# Generate and compile the verifier
echo "model: $name: generating verifier with $(rumur --version 2>&1 | head -1)"
rumur --threads "$threads" --deadlock-detection stuck \
  --output "$build_dir/$name.c" "$model_file" \
  || fail "rumur rejected the model"
gcc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
  || fail "verifier did not compile"

# Run it under the time limit
echo "model: $name: checking with $threads threads, limit $limit_seconds s, log $log"
start=$(date +%s.%N)
timeout $limit_seconds "$build_dir/$name" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
seconds=$(printf '%.1f' "$seconds")

[ $status -eq 124 ] && fail "timed out after $limit_seconds s"
grep -E 'failed|violated|deadlock|[Ee]rror:' "$log" | head -5

# Read the state count and the verdict
states=$(sed -n 's/^[[:space:]]*\([0-9]\+\) states, [0-9]\+ rules fired.*/\1/p' "$log" | tail -1)
[ -n "$states" ] || fail "no state count in the log (exit status $status)"
if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
  echo "model: $name: violation after $states states, trace in $log"
  record "FAILED $states $seconds"
  exit 1
fi

record "PASSED $states $seconds"
