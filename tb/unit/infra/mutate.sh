#!/bin/sh
# Planted faults that the infrastructure testbenches must catch
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/unit/infra/mutants
caught=0
missed=0

# Copy the tree, apply one sed edit to one file, and run the suite on the copy
plant() {
  name=$1
  file=$2
  edit=$3
  echo "mutant $name: $file"
  rm -rf "$WORK/$name"
  mkdir -p "$WORK/$name"
  cp -r "$ROOT/rtl" "$ROOT/tb" "$WORK/$name/"
  mkdir -p "$WORK/$name/build"
  before=$(md5sum < "$WORK/$name/$file")
  sed -i "$edit" "$WORK/$name/$file"
  if [ "$before" = "$(md5sum < "$WORK/$name/$file")" ]; then
    echo "mutant $name: edit did not apply"
    missed=$((missed + 1))
    return
  fi
  if "$WORK/$name/tb/unit/infra/run.sh" > "$WORK/$name.out" 2>&1; then
    echo "mutant $name: not caught"
    missed=$((missed + 1))
  else
    grep -E '^FAIL|^lint: failed|build failed' "$WORK/$name.out" | head -n 3
    echo "mutant $name: caught"
    caught=$((caught + 1))
  fi
}

plant window_80us rtl/infra/gmd_timebase.sv 's/WINDOW_NS = 60_000/WINDOW_NS = 80_000/'
plant shadow_on_reg_reset rtl/infra/gmd_host.sv 's/\.rst_in(power_on_rst), \.rst_out(shadow_rst)/.rst_in(reg_rst), .rst_out(shadow_rst)/'
plant no_stale_flag rtl/infra/gmd_regfile.sv 's/stale\[domain\] <= 1.b1;/stale[domain] <= 1'"'"'b0;/'
plant miso_early rtl/infra/gmd_spi_slave.sv 's/bit_count >= 6.d23 \&\& bit_count <= 6.d54/bit_count >= 6'"'"'d22 \&\& bit_count <= 6'"'"'d53/'
plant ddr_swap tb/sim/ecp5_models.sv 's/      Q1 <= fall_sample;/      Q1 <= rise_sample;/'
plant presence_ignored rtl/infra/gmd_resets.sv 's/ || !rx_clock_present\[line\];/;/'
plant narrow_pending rtl/infra/gmd_counter_bank.sv 's/PENDING_BITS = $clog2(COUNT + 2);/PENDING_BITS = 3;/'
plant torn_gauge rtl/infra/gmd_counter_bank.sv 's/visited_amount = gauge_hold\[index\];/visited_amount = amount[index];/'
plant lost_arm rtl/infra/gmd_regfile.sv 's/seconds_arm_pending <= 1.b1;/seconds_arm_pending <= 1'"'"'b0;/'
plant list_cap_254 rtl/infra/gmd_config_pkg.sv 's/LIST_CAP_MAX = 253;/LIST_CAP_MAX = 254;/'
plant offset_low_commits rtl/infra/gmd_regfile.sv 's/offset_commit <= offset_high_write \&\& !filling;/offset_commit <= (offset_low_write || offset_high_write) \&\& !filling;/'
plant table_reset_by_state rtl/infra/gmd_resets.sv 's/\.rst_in(power_on_rst), \.rst_out(table_rst)/.rst_in(state_reset_in), .rst_out(table_rst)/'

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
