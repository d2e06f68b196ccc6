#!/bin/bash
# Unit sizes from synthesis alone
set -euo pipefail
cd "$(dirname "$0")/.."
out=${UNIT_SIZE_BUILD:-build/unit_size}
mkdir -p "$out"
files=$(scripts/rtl_files.sh | tr '\n' ' ')
bb=$(yosys-config --datdir)/ecp5/cells_bb.v
[ "$#" -gt 0 ] || { echo "unit_size: name at least one unit"; exit 1; }

# Synthesize each unit as its own top with the flow of scripts/synth.sh
printf "%-16s %8s %8s %8s %8s %8s\n" unit LUT4 CCU2C FF DPRAM EBR
for unit in "$@"; do
  yosys -l "$out/$unit.log" -q -p "
    read_slang $bb $files --top $unit
    proc
    synth_ecp5 -nowidelut -top $unit
    tee -q -o $out/$unit.stat stat
  "
  count() {
    awk -v cell="$1" '$2 == cell { total += $1 } END { print total + 0 }' "$out/$unit.stat"
  }
  if ! grep -qE "^ +[0-9]+ +cells$" "$out/$unit.stat"; then
    echo "unit_size: no cell statistics for $unit in $out/$unit.stat"
    exit 1
  fi
  printf "%-16s %8d %8d %8d %8d %8d\n" "$unit" "$(count LUT4)" "$(count CCU2C)" \
    "$(count TRELLIS_FF)" "$(count TRELLIS_DPR16X4)" "$(count DP16KD)"
done
