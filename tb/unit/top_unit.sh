#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/top_rtl/unit}
mkdir -p "$build"
status=0

common=(
  "$root/rtl/common/bkh_pkg.sv"
  "$root/rtl/common/bkh_clock_gate.sv"
  "$root/rtl/common/bkh_sync.sv"
  "$root/rtl/common/bkh_reset_sync.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
)
top=(
  "$root/rtl/top/bkh_top_skid.sv"
  "$root/rtl/top/bkh_top_link.sv"
  "$root/rtl/top/bkh_top_classify.sv"
  "$root/rtl/top/bkh_top_premultiply.sv"
  "$root/rtl/top/bkh_top_sequencer.sv"
  "$root/rtl/top/bkh_top_record.sv"
  "$root/rtl/top/bkh_top_front.sv"
  "$root/rtl/top/bkh_top_set.sv"
  "$root/rtl/top/bkh_top_commit.sv"
  "$root/rtl/top/bkh_top_apb.sv"
  "$root/rtl/top/bkh_top.sv"
)

# LINT OF THE TOP WITH THE PARTITION MODELS
verilator --lint-only -Wall --top-module bkh_top "$root/tb/unit/top_lint.vlt" "${common[@]}" \
  "$root/tb/unit/top_unit_pkg.sv" "$root/tb/unit/top_slice_model.sv" "$root/tb/unit/top_comp_model.sv" \
  "${top[@]}" > "$build/lint.log" 2>&1 && echo "TOP LINT PASS" || { echo "TOP LINT FAIL"; cat "$build/lint.log"; status=1; }

run() {
  local name=$1
  local pass=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$name" \
    -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1 || { echo "$name: build failed"; status=1; return; }
  "$build/$name/V$name" "+verilator+seed+${SEED:-1}" | tee "$build/$name.log" | grep -E "PASS|FAIL|ERROR" || true
  grep -q "$pass" "$build/$name.log" || status=1
}

run top_premultiply_tb "TOP PREMULTIPLY PASS" "${common[@]}" "$root/rtl/top/bkh_top_premultiply.sv" \
  "$root/rtl/top/bkh_top_classify.sv" "$root/tb/unit/top_premultiply_tb.sv"
run top_unit_tb "TOP UNIT PASS" "${common[@]}" "$root/tb/unit/top_unit_pkg.sv" "$root/tb/unit/top_slice_model.sv" \
  "$root/tb/unit/top_comp_model.sv" "${top[@]}" "$root/tb/unit/top_unit_tb.sv"
exit $status
