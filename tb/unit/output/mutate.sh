#!/bin/bash
# Planted faults that the output testbench must catch
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/output/mutants
mkdir -p "$work"
caught=0
missed=0

# Copy the tree, apply one edit, and run the first clock pairing on the copy
plant() {
  local name=$1 file=$2 edit=$3
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$root/tb" "$work/$name/"
  mkdir -p "$work/$name/build"
  local before
  before=$(md5sum < "$work/$name/$file")
  sed -i "$edit" "$work/$name/$file"
  if [ "$before" = "$(md5sum < "$work/$name/$file")" ]; then
    echo "mutant $name: edit did not apply"
    return 2
  fi
  CONFIGS=11111:8000 "$work/$name/tb/unit/output/run.sh" > "$work/$name.out" 2>&1
}

# Report one mutant. An edit that finds no text to change is a failure,
# because the fault was never planted.
verdict() {
  local name=$1 status=$2
  if [ "$status" -eq 2 ]; then
    echo "mutant $name: FAIL, edit did not apply"
    missed=$((missed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "mutant $name: not caught"
    missed=$((missed + 1))
  else
    grep -E '^FAIL' "$work/$name.out" | head -n 2
    echo "mutant $name: caught"
    caught=$((caught + 1))
  fi
}

mutants=(
  "ttl_2|rtl/output/gmd_tx_mac.sv|s/16'h4000, 8'd1, 8'd17/16'h4000, 8'd2, 8'd17/"
  "gap_11|rtl/output/gmd_tx_mac.sv|s/localparam int GAP_BYTES = 12;/localparam int GAP_BYTES = 11;/"
  "checksum_no_carry|rtl/output/gmd_tx_mac.sv|s/checksum <= ~(checksum_fold\[15:0\] + 16'(checksum_fold\[16\]));/checksum <= ~checksum_fold[15:0];/"
  "room_one_short|rtl/output/gmd_formatter.sv|s/room\[k\] <= loaded ? !spare\[2\]\[COUNT_BITS\] : !spare\[1\]\[COUNT_BITS\];/room[k] <= !spare[1][COUNT_BITS];/"
  "hold_not_claimed|rtl/output/gmd_formatter.sv|s/held = hold_next \&\& offer_shard == 2'(k);/held = 1'b0;/"
  "ready_ignores_hold|rtl/output/gmd_formatter.sv|s/ready <= !hold_next;/ready <= 1'b1;/"
  "buffer_kept_in_flush|rtl/output/gmd_shard_queue.sv|s/if (rd_reset_copy || !read_opened) begin/if (rd_reset_copy) begin/"
  "pop_at_notice|rtl/output/gmd_tx_mac.sv|s/pop <= pop_next \&\& !notice_entry;/pop <= pop_next;/"
  "notice_on_power_up|rtl/output/gmd_tx_mac.sv|s/if (reset_copy \&\& powered) notice_owed/if (reset_copy) notice_owed/"
  "second_half_held|rtl/output/gmd_formatter.sv|s/end else if (stage_valid \&\& (stage_half || !write_open\[stage_shard\])) begin/end else if (stage_valid \&\& !stage_half \&\& !write_open[stage_shard]) begin/"
  "frame_limit_41|rtl/gmd_pkg.sv|s/FRAME_RECORDS_MAX = 40;/FRAME_RECORDS_MAX = 41;/"
  "ddr_halves_swapped|rtl/output/gmd_rgmii_tx.sv|s/.D0(data\[i\]), .D1(data\[i + 4\])/.D0(data[i + 4]), .D1(data[i])/"
)

# Run the mutants side by side, or only those named on the command line
if [ $# -gt 0 ]; then
  selected=()
  for entry in "${mutants[@]}"; do
    for wanted in "$@"; do
      [ "${entry%%|*}" = "$wanted" ] && selected+=("$entry")
    done
  done
  mutants=("${selected[@]}")
fi
# At most MUTATE_JOBS mutants build and run at once (4 unless set)
limit=${MUTATE_JOBS:-4}
declare -A jobs
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file edit <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do
    sleep 1
  done
  echo "mutant $name: $file"
  plant "$name" "$file" "$edit" &
  jobs[$name]=$!
done
for entry in "${mutants[@]}"; do
  IFS='|' read -r name _ <<< "$entry"
  wait "${jobs[$name]}"
  verdict "$name" $?
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
