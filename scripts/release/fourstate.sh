#!/bin/bash
# Four-state reset run in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/release/fourstate
replace_from=""
replace_to=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --replace) replace_from=${2%%=*}; replace_to=${2#*=}; shift 2 ;;
    *) echo "usage: fourstate.sh [--out DIR] [--replace rtl/FILE=COPY]"; exit 2 ;;
  esac
done
mkdir -p "$out"

# Check the tools first
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "fourstate: FAIL $tool is not installed"; exit 1; }
done
bb=/usr/local/share/yosys/ecp5/cells_bb.v
[ -f "$bb" ] || { echo "fourstate: FAIL $bb is missing"; exit 1; }

# List the sources, with the replacement if one is given
files=()
for file in $(scripts/rtl_files.sh); do
  if [ -n "$replace_from" ] && [ "$file" = "$replace_from" ]; then
    echo "fourstate: using $replace_to in place of $file"
    file=$replace_to
  fi
  files+=("$file")
done
if [ -n "$replace_from" ] && ! printf '%s\n' "${files[@]}" | grep -qx "$replace_to"; then
  echo "fourstate: FAIL $replace_from is not one of the RTL files"
  exit 1
fi

# Convert to plain Verilog without technology mapping, because Icarus does not take the SystemVerilog used;
# bit-wise multiplexers from indexed writes become plain gates, which Icarus knows
echo "fourstate: converting ${#files[@]} files with Yosys -> $out/gmd_top_rtl.v"
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib ${bb%/*}/cells_sim.v
  read_slang $bb ${files[*]} --top gmd_top
  proc
  flatten
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/gmd_top_rtl.v
" || { echo "fourstate: FAIL Yosys conversion, see $out/yosys.log"; exit 1; }

# Compile with the primitive and SRAM models
echo "fourstate: compiling with Icarus"
iverilog -g2012 -o "$out/tb_fourstate.vvp" -s tb_fourstate \
  "$out/gmd_top_rtl.v" tb/sim/ecp5_models.sv tb/sim/gmd_sram_model.sv tb/fourstate/tb_fourstate.sv \
  > "$out/iverilog.log" 2>&1 || { sed 's/^/fourstate: /' "$out/iverilog.log" | head -20; echo "fourstate: FAIL Icarus compile"; exit 1; }

# Run and judge on the closing line
echo "fourstate: simulating"
start=$(date +%s)
timeout 1200 vvp -n "$out/tb_fourstate.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered '^fourstate:' || true
echo "fourstate: simulation took $(( $(date +%s) - start )) s"
if grep -qx 'fourstate: 1 passed, 0 failed' "$out/sim.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
grep -q '^fourstate: [01] passed, [01] failed$' "$out/sim.log" || echo "fourstate: FAIL the simulation ended without a result line"
echo "0 passed, 1 failed"
exit 1
