#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/filter/unit}
mkdir -p "$build"
cd "$root"

sources="rtl/mctf_clock_gate.sv rtl/mctf_sram_256x64.sv rtl/mctf_filter_reciprocal.sv
  rtl/mctf_blk_ingress.sv rtl/mctf_mv_ingress.sv rtl/mctf_strip_buffers.sv rtl/mctf_error_unit.sv
  rtl/mctf_filter.sv rtl/mctf_egress.sv rtl/mctf_filter_path.sv
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/unit/filter/filter_tb.sv"

passed=0
failed=0

if python3 tb/unit/filter/reciprocal_table.py --check; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -j 2 \
    --top-module filter_tb --Mdir "$build/obj" -o filter_tb $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

run() {
  local expect=$1
  shift
  local name
  name=$(echo "$*" | tr ' +=' '_..')
  "$build/obj/filter_tb" "$@" > "$build/$name.log" 2>&1
  local last
  last=$(grep -v '^- ' "$build/$name.log" | tail -1)
  grep -E "passed|FIGURE|BENCH FAIL" "$build/$name.log" | head -4 | sed "s/^/  $name: /"
  if [ "$expect" = pass ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && grep -q "^BENCH FAIL" "$build/$name.log" && [ "$last" = "BENCH FAIL" ]; then
    passed=$((passed + 1))
  else
    echo "  $name: expected $expect, last line '$last'"
    failed=$((failed + 1))
  fi
}

run pass +test=random +seed=1
run pass +test=random +seed=2
run pass +test=random +seed=3
run pass +test=rate +seed=4
run pass +test=full +seed=5

# the checks must catch these
run fail +test=rate +seed=4 +break=source
run fail +test=rate +seed=6 +break=vector
run fail +test=full +seed=7 +break=flags

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
