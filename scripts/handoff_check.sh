#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "${HANDOFF:?HANDOFF is not set}")
work=$(realpath -m "${HANDOFF_CHECK_WORK:-$handoff.check}")
flat=${HANDOFF_FLAT_ARCS:-}
limit=${HANDOFF_ARC_LIMIT:-20}
jobs=${HANDOFF_JOBS:-2}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
status=0
summary=()

# abstract, supplies and port budgets, as the chip's owner loads them
for corner in slow fast; do
  log=$work/chip_$corner.log
  if HANDOFF=$handoff MCTF_CORNER=$corner MCTF_REPORT=$work/ports_$corner.rpt \
      openroad -exit -no_init -threads 1 "$root/scripts/handoff_check.tcl" > "$log" 2>&1; then
    summary+=("chip $corner: pass")
  else
    summary+=("chip $corner: FAIL, see $log")
    status=1
  fi
  grep -E '^(pass|FAIL):' "$log"
  grep -q '^handoff check' "$log" || echo "FAIL: the chip session at $corner stopped early"
done

# flat timing of the routed block from the hand-off netlists and extractions
flat_job() {
  local corner=$1 mode=$2
  MCTF_MODE=$mode MCTF_CORNER=$corner MCTF_SDC=$flat/model_$mode.sdc MCTF_ARCS=$flat/flat_${mode}_$corner.arcs \
  MCTF_TOP_NETLIST=$handoff/botley_mctf.v MCTF_TOP_SPEF=$handoff/botley_mctf.spef \
  MCTF_GRAIN_NETLIST=$handoff/mctf_grain.v MCTF_GRAIN_SPEF=$handoff/mctf_grain.spef MCTF_THREADS=1 \
    sta -no_init -exit -threads 1 "$root/scripts/handoff_arcs.tcl" > "$flat/flat_${mode}_$corner.log" 2>&1 \
    || { echo "FAIL: flat arcs at $corner in $mode, see $flat/flat_${mode}_$corner.log"; return 1; }
}
if [[ -z $flat ]]; then
  flat=$work
  for mode in func shift; do
    grep -v -E '^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty|set_timing_derate)\b' \
      "$handoff/botley_mctf_$mode.sdc" > "$flat/model_$mode.sdc"
  done
  export -f flat_job
  export root handoff flat
  printf '%s\n' "slow func" "slow shift" "typical func" "typical shift" "fast func" "fast shift" |
    xargs -P "$jobs" -L 1 bash -c 'flat_job $0 $1' || status=1
fi

# the partition's view holds only while its clock pin sees no slower edge than the one it was
# characterized at (GRAIN_CLOCK_TRANSITION, ps for each corner, as the views were written),
# read at the output of the top's driver of the pin
budgets=${GRAIN_CLOCK_TRANSITION:-}
for corner in slow typical fast; do
  budget=$(awk -v corner=$corner '{for (i = 1; i < NF; i += 2) if ($i == corner) print $(i + 1)}' <<< "$budgets")
  slew=$(awk '$1 == "block_clock" && $2 == "u_grain/clk" {print $3}' "$flat/flat_func_$corner.arcs" 2>/dev/null)
  driver=$(awk '$1 == "block_clock" && $2 == "u_grain/clk" {print $4}' "$flat/flat_func_$corner.arcs" 2>/dev/null)
  if [[ -z $budget || -z $slew ]]; then
    summary+=("partition clock edge $corner: FAIL, no budget in GRAIN_CLOCK_TRANSITION or no slew in flat_func_$corner.arcs")
    status=1
  elif awk -v slew="$slew" -v budget="$budget" 'BEGIN {exit !(slew <= budget)}'; then
    summary+=("partition clock edge $corner: pass, $slew ps from $driver into u_grain/clk against the view's $budget ps")
  else
    summary+=("partition clock edge $corner: FAIL, $slew ps from $driver into u_grain/clk against the view's $budget ps")
    status=1
  fi
done

# each arc of the liberty view against flat timing
for pair in slow:ss typical:tt fast:ff; do
  corner=${pair%:*}
  tag=${pair#*:}
  if "$python" "$root/scripts/handoff_compare.py" "$handoff/botley_mctf_$tag.lib" "$flat/flat_func_$corner.arcs" \
      "$flat/flat_shift_$corner.arcs" "$limit" "$work/compare_$corner.rpt" > "$work/compare_$corner.log" 2>&1; then
    summary+=("liberty against flat $corner: $(tail -n 1 "$work/compare_$corner.log")")
  else
    summary+=("liberty against flat $corner: FAIL, $(tail -n 1 "$work/compare_$corner.log")")
    grep '^FAIL' "$work/compare_$corner.log"
    status=1
  fi
done

echo
printf '%s\n' "${summary[@]}"
echo "handoff check: $([[ $status == 0 ]] && echo pass || echo fail), reports in $work"
exit $status
