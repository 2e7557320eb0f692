#!/bin/sh
# control unit test
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/control"
mkdir -p "$build"
cd "$root" || exit 1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module control_tb -Mdir "$build/obj" -o control_tb \
  tb/models/INVx2_ASAP7_75t_L.v tb/models/AO22x2_ASAP7_75t_L.v views/mctf_pll_model.v \
  rtl/mctf_sync.sv rtl/mctf_reset_sync.sv rtl/mctf_clock_mux.sv rtl/mctf_reset_ctrl.sv \
  rtl/mctf_ahb_slave.sv rtl/mctf_fabric_regs.sv rtl/mctf_bridge_fabric.sv rtl/mctf_bridge_core.sv \
  rtl/mctf_reg_bridge.sv rtl/mctf_core_regs.sv \
  tb/unit/control/control_tb.sv > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

run() {
  name=$1
  shift
  "$build/obj/control_tb" "$@" > "$build/$name.log" 2>&1
  grep -E "^(FAIL|core reset sweep|[0-9]+ passed)" "$build/$name.log" | sed "s/^/  $name: /"
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run all
run lock_drop +test=lock_drop +pll_lock_drop_ns=1500 +pll_lock_drop_width_ps=1000

# views load in openroad
views_log="$build/views.log"
if openroad -no_init -exit tb/unit/control/load_views.tcl > "$views_log" 2>&1 && grep -q "^views loaded" "$views_log"; then
  passed=$((passed + 1))
  grep "^views" "$views_log" | sed "s/^/  views: /"
else
  failed=$((failed + 1))
  tail -n 20 "$views_log" | sed "s/^/  views: /"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
