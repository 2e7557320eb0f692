#!/usr/bin/env bash
# the landing checks; each step counts as one test
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=${BUILD:-build}/ci
source scripts/steps.sh

# thread pool
# independent steps run side by side, and each takes its threads from a pool of CI_CORES
# tokens before it starts, so that the steps together never oversubscribe the machine.
# The thread counts below are those of the 15-core machine, scaled to CI_CORES
total=${CI_CORES:-15}
pool=$step_logs/pool
rm -f "$pool.fifo"
mkfifo "$pool.fifo"
exec 3<> "$pool.fifo"
printf "%${total}s" "" | tr ' ' x >&3

threads() {
  local scaled=$((($1 * total + 7) / 15))
  [ $scaled -lt 1 ] && scaled=1
  [ $scaled -gt $total ] && scaled=$total
  echo $scaled
}

declare -A running

# launch NAME THREADS COMMAND...
launch() {
  local name=$1 count=$2
  shift 2
  [ "$count" -gt "$total" ] && count=$total
  (
    { flock 4; read -r -N "$count" -u 3; } 4> "$pool.lock"
    step_threads=$count step "$name" "$@"
    status=$?
    printf "%${count}s" "" | tr ' ' x >&3
    exit $status
  ) &
  running[$name]=$!
}

# finished NAME...: waits for the steps and tells whether all of them passed
finished() {
  local name failed=()
  for name in "$@"; do
    wait "${running[$name]}" 2>/dev/null
    [ "$(cut -f 2 "$step_logs/$name.result")" = pass ] || failed+=("$name")
  done
  blocked=${failed[*]}
  [ ${#failed[@]} -eq 0 ]
}

# sources and function
launch lock 1 signoff lock

# the top's netlist reads no partition view, so it is made beside the partition's placement,
# and first, since the top's placement waits for it; its database, which reads the
# partition's abstract, is made with the top's placement
launch top_synth 1 make top-netlist

grain_place_cores=$(threads 6)
launch grain_place "$grain_place_cores" make grain-place grain-views VIEWS_SOURCE=3_place NUM_CORES="$grain_place_cores"

grain_function_jobs=$(threads 4)
launch grain_function "$grain_function_jobs" signoff run signoff/mctf_grain.toml -j "$grain_function_jobs" \
  --only lock,design,bench,mutants,coverage --out "$build/signoff/ci_grain_function"
top_function_jobs=$(threads 4)
launch top_function "$top_function_jobs" signoff run signoff/botley_mctf.toml -j "$top_function_jobs" \
  --only lock,design,bench,mutants,coverage --out "$build/signoff/ci_top_function"

launch model 1 python3 model/test_model.py
launch units 2 make unit-test

# placement of the top, on the partition's placed views. Its global placement keeps about two
# threads busy (1,168 s of CPU in 578 s at ten threads in CI at commit 4488362), so it takes eight and starts beside
# the top's function run instead of after it
if finished grain_place top_synth; then
  top_place_cores=$(threads 8)
  launch top_place "$top_place_cores" make top-place NUM_CORES="$top_place_cores"
else
  not_run top_place "$blocked"
fi
if finished grain_place; then
  grain_early_jobs=$(threads 2)
  launch grain_early "$grain_early_jobs" signoff run signoff/mctf_grain.toml -j "$grain_early_jobs" \
    --early "$grain_results/3_place.odb" --out "$build/signoff/ci_grain_early"
else
  not_run grain_early "$blocked"
fi

# checks of the placed top
if [ -n "${running[top_place]:-}" ] && finished top_place; then
  top_early_jobs=$(threads 4)
  launch top_early "$top_early_jobs" signoff run signoff/botley_mctf.toml -j "$top_early_jobs" \
    --early "$top_results/3_place.odb" --out "$build/signoff/ci_top_early"
  launch floorplan_check 1 make floorplan-check
  launch floorplan_check_fails_on_bad_input 3 make floorplan-check-selftest
else
  for name in top_early floorplan_check floorplan_check_fails_on_bad_input; do
    not_run $name top_place
  done
fi

wait
exec 3>&-
printf 'step\tresult\tstart_s\twall_s\tcpu_s\tpeak_gb\tthreads\n' > "$step_logs/times.tsv"
sort -t "$(printf '\t')" -k 3,3n "$step_logs"/*.result >> "$step_logs/times.tsv"
echo "$((EPOCHSECONDS - origin)) s on $total cores"
summary
