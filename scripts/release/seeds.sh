#!/bin/bash
# Timing rule over the seeds
set -u
cd "$(dirname "$0")/../.."
root=build/pnr
if [ "${1:-}" = --root ]; then root=$2; shift 2; fi
committed=${1:?usage: seeds.sh [--root DIR] COMMITTED_SEED OTHER_SEED...}
shift
committed_met=no
others_met=0
for seed in "$committed" "$@"; do
  folder=$root/seed$seed
  echo "== seed $seed"
  if [ ! -f "$folder/nextpnr.log" ] || [ ! -f "$folder/report.json" ]; then
    echo "seeds: seed $seed: FAIL no routed log or report in $folder"
    continue
  fi
  if python3 scripts/timing_summary.py "$folder/nextpnr.log" --report "$folder/report.json"; then
    echo "seeds: seed $seed: met"
    if [ "$seed" = "$committed" ]; then committed_met=yes; else others_met=$((others_met + 1)); fi
  else
    echo "seeds: seed $seed: missed"
  fi
done
echo "seeds: committed seed $committed met: $committed_met, other seeds met: $others_met of $#"
if [ "$committed_met" = yes ] && [ "$others_met" -ge 1 ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
