#!/bin/sh
# usage: run.sh [plusargs], for example run.sh +break
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/grain/unit
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --x-assign unique --x-initial unique \
  --top-module grain_tb -Mdir "$build" \
  "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$root/tb/models/fakeram_256x128.v" \
  "$root/tb/models/fakeregfile_64x64.v" \
  "$root/rtl/mctf_clock_gate.sv" \
  "$root/rtl/mctf_sram_256x128.sv" \
  "$root/rtl/mctf_regfile_64x64.sv" \
  "$root/rtl/mctf_selector.sv" \
  "$root/rtl/mctf_slot_manager.sv" \
  "$root/rtl/mctf_grain_residuals.sv" \
  "$root/rtl/mctf_window_gen.sv" \
  "$root/rtl/mctf_cov_lane.sv" \
  "$root/rtl/mctf_grain_lanes.sv" \
  "$root/rtl/mctf_cov_sums.sv" \
  "$root/rtl/mctf_histogram.sv" \
  "$root/rtl/mctf_grain_regs.sv" \
  "$root/rtl/mctf_grain.sv" \
  "$here/solver_stub.sv" \
  "$here/grain_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
"$build/Vgrain_tb" +verilator+rand+reset+2 +verilator+seed+7 +verilator+quiet "$@" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
[ "$status" -eq 0 ] && [ -n "$result" ] && [ "${result#* passed, }" = "0 failed" ]
