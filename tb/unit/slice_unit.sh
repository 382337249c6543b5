#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
package=${1:-rtl/common/bkh_pkg.sv}
[ $# -gt 0 ] && shift
out=build/slice_rtl/unit_$(basename "$package" .sv)
mkdir -p "$out"
files=$(grep -v bkh_pkg.sv tb/unit/slice_unit.f)
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --x-assign unique --x-initial unique \
  --top-module slice_unit_tb -Mdir "$out" -o slice_unit "$package" $files > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/slice_unit" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "$@"
