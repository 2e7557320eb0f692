#!/bin/sh
# usage: run.sh [plusargs for every run]
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/predict/unit
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module predict_tb -Mdir "$build" \
  "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
  "$root/rtl/mctf_clock_gate.sv" \
  "$root/rtl/mctf_interp_filter.sv" \
  "$root/rtl/mctf_interp.sv" \
  "$root/rtl/mctf_ref_read.sv" \
  "$root/rtl/mctf_pred_address.sv" \
  "$root/rtl/mctf_pred_queue.sv" \
  "$root/rtl/mctf_pred_sequencer.sv" \
  "$here/predict_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

passed=0
failed=0

# run NAME EXPECTED PLUSARGS...
run() {
  name=$1
  expected=$2
  shift 2
  "$build/Vpredict_tb" "$@" > "$build/$name.log" 2>&1
  result=$(grep '^RESULT' "$build/$name.log" | tail -n 1)
  sed -n '/^frame /,/^RESULT/p' "$build/$name.log" | sed "s/^/$name: /"
  if [ "$result" = "RESULT $expected" ]; then
    passed=$((passed + 1))
  else
    echo "$name: expected RESULT $expected"
    failed=$((failed + 1))
  fi
}

run full_rate PASS +verilator+seed+1 +width=128 +height=64 +frames=2 "$@"
run interior PASS +verilator+seed+2 +width=160 +height=96 "$@"
run single_block PASS +verilator+seed+3 +width=32 +height=32 +frames=3 "$@"
run wide_row PASS +verilator+seed+4 +width=256 +height=32 +frames=2 "$@"
run stalls PASS +verilator+seed+5 +width=128 +height=64 +frames=2 +stall=1 +vector_gaps=1 "$@"
run slow_fetch PASS +verilator+seed+6 +width=160 +height=96 +slow_fetch=1 +stall=1 "$@"
run block_reuse PASS +verilator+seed+8 +width=128 +height=64 +frames=2 +pattern=1 "$@"
run broken_vector FAIL +verilator+seed+7 +width=128 +height=64 +break=1 "$@"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
