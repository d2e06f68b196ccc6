#!/bin/bash
# Place and route gmd_top on one seed
set -euo pipefail
cd "$(dirname "$0")/.."
seed=${1:?seed}
out=${2:-build/pnr/seed$seed}
json=${3:-build/synth/gmd_top.json}
mkdir -p "$out"
[ -s "$json" ] || { echo "pnr: netlist $json missing"; exit 1; }

echo "pnr: seed $seed, $json -> $out (started $(date -u +%H:%M:%S))"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf constraints/gmd_top.lpf \
  --pre-place scripts/floorplan.py --placer static --seed "$seed" \
  --post-route scripts/io_delays.py \
  --textcfg "$out/gmd_top.config" --report "$out/report.json" \
  --write "$out/routed.json" -l "$out/nextpnr.log" -q || status=$?
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "pnr: seed $seed nextpnr exit $status after $(cat "$out/seconds") s"

# pack the bitstream for the upgrade slot
if [ "$status" -eq 0 ]; then
  ecppack --compress --spimode qspi --freq 38.8 "$out/gmd_top.config" "$out/gmd_top.bit"
  echo "pnr: seed $seed bitstream $(stat -c %s "$out/gmd_top.bit") bytes"
fi
exit "$status"
