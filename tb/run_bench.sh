#!/usr/bin/env bash
# usage: tb/run_bench.sh [+plusarg ...]   (added to every run, for example +seed=5)
set -u
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

if [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t bench < <(python3 -c 'import json, os
for name in json.load(open("design.json"))["bench"]["files"]:
    print(name if os.path.exists(name) or not os.path.exists("tb/" + name) else "tb/" + name)')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
else
  design=(rtl/*.sv)
  bench=(tb/mctf_tb_pkg.sv tb/mctf_tb_ahb_master.sv tb/mctf_tb_axi_memory.sv tb/mctf_tb_stream_source.sv
         tb/mctf_tb_stream_sink.sv tb/mctf_tb_ahb_checker.sv tb/mctf_tb_axi_checker.sv tb/mctf_tb_reset_checker.sv
         tb/mctf_tb_start_checker.sv tb/botley_mctf_tb.sv)
  runs=("+test=workload" "+test=backpressure +seed=1" "+test=edges" "+test=grain_cases" "+test=solver_reset"
        "+test=core_reset" "+test=fabric_reset" "+test=reset_phases +seed=3"
        "+test=lock_drop +pll_lock_drop_ns=6000 +pll_lock_drop_width_ps=1000" "+test=pll_program" "+test=restart"
        "+test=strip_latency")
  top=botley_mctf_tb
fi

# while working: BENCH_DESIGN replaces the design files, BENCH_RUNS the runs (separated by ';')
if [ -n "${BENCH_RUNS:-}" ]; then
  IFS=';' read -r -a runs <<< "$BENCH_RUNS"
fi
if [ -n "${BENCH_DESIGN:-}" ]; then
  read -r -a design <<< "$BENCH_DESIGN"
fi

# black-box stubs give way to their simulation models
kept=()
for file in "${design[@]}"; do
  grep -q '(\* *blackbox *\*)' "$file" || kept+=("$file")
done
design=("${kept[@]}")

models=()
for model in tb/models/*.v views/mctf_pll_model.v; do
  case " ${design[*]} ${bench[*]} " in
    *" $model "*) ;;
    *) models+=("$model") ;;
  esac
done

echo "building $top"
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
     -CFLAGS -O1 --Mdir "$build/obj" --top-module "$top" -o bench \
     "${design[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (build)"
  exit 1
fi

rm -f "$build"/run.*.log
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.${name//[^A-Za-z0-9_.,=+-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $plusargs "$@" +period_ns=6.734 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the verdict is the last line before the simulator's own closing lines
  verdict=$(sed -n '/^- .*Verilog \$finish/q; p' "$log" | grep -v '^FIGURE \|^- ' | grep -v '^\s*$' | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m 1 'BENCH FAIL\|%Error\|%Fatal' "$log")
    [ -n "$first" ] && verdict="$verdict ($first)"
  fi
  printf '%-70s %6.1f s  %s\n' "$plusargs" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
