#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
stepping=${STEPPING:-a0}
out=build/comp_rtl/unit_$stepping
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

# B1 takes the patched lane that make writes to build/rtl_b1
lanes=rtl/comp/bkh_comp_lane.sv
if [ "$stepping" = b1 ]; then
  lanes=build/rtl_b1/bkh_comp_lane.sv
  [ -f "$lanes" ] || { echo "$lanes is missing: make $lanes first"; exit 1; }
fi
comp=$(ls rtl/comp/bkh_comp_*.sv | grep -v bkh_comp_lane.sv)

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --x-assign unique --x-initial unique --top-module comp_unit_tb -Mdir "$out" -o comp_unit \
  rtl/common/bkh_pkg.sv rtl/common/bkh_clock_gate.sv rtl/common/bkh_sram_acc.sv \
  tb/macros/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  $comp $lanes rtl/comp/bkh_comp.sv tb/bkh_tb_ref.sv tb/unit/comp_unit_slices.sv tb/unit/comp_unit_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Every test at every seed, each with its own random start state
status=0
for test in workload throughput random stall narrow reset saturate decay opaque; do
  for seed in $seeds; do
    log="$out/$test.$seed.log"
    "$out/comp_unit" +verilator+rand+reset+2 +verilator+seed+"$seed" +test="$test" +seed="$seed" +stepping="$stepping" > "$log" 2>&1 || true
    if grep -q "BENCH PASS" "$log"; then
      echo "$test seed $seed: pass"
    else
      echo "$test seed $seed: FAIL"
      grep -v "^-" "$log" | tail -5
      status=1
    fi
  done
done
exit $status
