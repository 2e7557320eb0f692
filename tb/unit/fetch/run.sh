#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/fetch"
mkdir -p "$build"
cd "$root" || exit 1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module fetch_tb -Mdir "$build/obj" -o fetch_tb \
  tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v \
  rtl/mctf_sram_256x64.sv rtl/mctf_clock_gate.sv \
  rtl/mctf_ref_banks.sv rtl/mctf_axi_port.sv rtl/mctf_fetch_bursts.sv \
  rtl/mctf_fetch_lanes.sv rtl/mctf_fetch_writer.sv rtl/mctf_ref_fetcher.sv \
  tb/unit/fetch/fetch_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

# a broken case passes only when the named check fires
run() {
  expect=$1
  name=$2
  shift 2
  "$build/obj/fetch_tb" "$@" > "$build/$name.log" 2>&1
  grep -E "^(FIGURE|core reset|system reset|bursts)" "$build/$name.log" | sed "s/^/  $name: /"
  if [ "$expect" = pass ]; then
    grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"
  else
    grep -q "^BENCH FAIL cycle [0-9]*: .*$expect" "$build/$name.log"
  fi
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok    $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    tail -n 15 "$build/$name.log"
  fi
}

run pass random_latency   +seed=1 +latency=200 +busy=30 +pace=2048 +error
run pass paced_fixed_200  +seed=2 +latency=200 +fixed +busy=30 +pace=2048
run pass fast_fixed_200   +seed=3 +latency=200 +fixed +busy=30 +pace=0
run pass fast_contention  +seed=4 +latency=40 +busy=60 +pace=0
run "expected" broken_data        +seed=5 +latency=100 +busy=30 +pace=0 +short +break=data
run "outside the frame" broken_range +seed=6 +latency=100 +busy=30 +pace=0 +short +break=range

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
