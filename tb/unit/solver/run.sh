#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/solver}
mkdir -p "$build"
cd "$root"

rtl_units="rtl/mctf_fp_add.sv rtl/mctf_fp_mul.sv rtl/mctf_fp_div.sv rtl/mctf_fp_sqrt.sv
  rtl/mctf_fp_from_int.sv rtl/mctf_fp_to_int.sv"
rtl_solver="rtl/mctf_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v $rtl_units rtl/mctf_solver_ring.sv
  rtl/mctf_solver.sv"

python3 "$here/make_fp_vectors.py" --out "$build/vectors" > "$build/vectors.log"
python3 "$here/make_solver_cases.py" --out "$build/cases" | tee "$build/cases.log"

verilator --binary --timing -Wno-fatal -j 2 --top-module fp_units_tb -Mdir "$build/fp_units" \
  $rtl_units "$here/fp_units_tb.sv" > "$build/fp_units.build.log" 2>&1
verilator --binary --timing -Wno-fatal -j 2 --top-module solver_tb -Mdir "$build/solver" \
  $rtl_solver "$here/solver_tb.sv" > "$build/solver.build.log" 2>&1

"$build/fp_units/Vfp_units_tb" +vectors="$build/vectors" | grep -v '^-' | tee "$build/fp_units.log"
count=$(cat "$build/cases/count.txt")
"$build/solver/Vsolver_tb" +cases="$build/cases" +count="$count" | grep -v '^-' | tee "$build/solver.log"

# the solver check must fail on a corrupted expectation
mkdir -p "$build/broken"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
lines[10] = f"{int(lines[10], 16) ^ 1:032x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$build/cases/case0.hex" "$build/broken/case0.hex"
"$build/solver/Vsolver_tb" +cases="$build/broken" +count=1 | grep -v '^-' > "$build/broken.log"

passed=0
failed=0
for log in "$build/fp_units.log" "$build/solver.log"; do
  line=$(tail -n 1 "$log")
  if [[ ! $line =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "no result line in $log"
    exit 1
  fi
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
done

if grep -q '^[0-9]* passed, [1-9][0-9]* failed$' "$build/broken.log"; then
  passed=$((passed + 1))
else
  echo "corrupted expectation was not detected"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
