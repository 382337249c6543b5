#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/comp_rtl/unit
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --x-assign unique --x-initial unique --top-module comp_unit_tb -Mdir "$out" -o comp_unit \
  rtl/common/bkh_pkg.sv rtl/common/bkh_clock_gate.sv rtl/common/bkh_sram_acc.sv \
  tb/macros/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  rtl/comp/bkh_comp_*.sv rtl/comp/bkh_comp.sv tb/unit/comp_unit_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Every test at every seed, each with its own random start state
status=0
for test in throughput random stall narrow reset saturate decay; do
  for seed in $seeds; do
    log="$out/$test.$seed.log"
    "$out/comp_unit" +verilator+rand+reset+2 +verilator+seed+"$seed" +test="$test" +seed="$seed" > "$log" 2>&1 || true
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
