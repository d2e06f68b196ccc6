#!/bin/bash
# Synthesize gmd_top for the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/synth}
mkdir -p "$out"
files=$(scripts/rtl_files.sh | tr '\n' ' ')

# primitives go to read_slang itself, which then accepts their parameters;
# the I/O buffers (BB) are not in cells_bb.v and come from cells_sim.v as
# blackboxes; the flip-flops that drive a net named reset_copy or
# tristate_copy are kept, because they are deliberate copies of one reset or
# one SRAM output enable that would otherwise be merged
bb=$(yosys-config --datdir)/ecp5/cells_bb.v

echo "synth: $(echo $files | wc -w) source files -> $out/gmd_top.json"
yosys -l "$out/yosys.log" -q -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang $bb $files --top gmd_top
  proc
  setattr -set keep 1 w:*reset_copy %ci1 c:* %i
  setattr -set keep 1 w:*tristate_copy %ci1 c:* %i
  synth_ecp5 -nowidelut -top gmd_top -json $out/gmd_top.json
  tee -o $out/stat.txt stat
"
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL|TRELLIS_IO|Number of cells" "$out/stat.txt" | sed 's/^/synth: /'

# refuse a netlist with undriven nets
undriven=$(grep -c "is used but has no driver" "$out/yosys.log" || true)
if [ "$undriven" -ne 0 ]; then
  echo "synth: $undriven undriven wire bits, for example:"
  grep -m 3 "is used but has no driver" "$out/yosys.log"
  exit 1
fi
echo "synth: no undriven nets"
