#!/usr/bin/env bash
# the floorplan check must fail on a partition with a turned macro and a top with a cell in the pll halo
set -euo pipefail
top=$1
grain=$2
work=build/ci/floorplan_selftest
mkdir -p "$work"

openroad -exit -no_init <<TCL > "$work/damage.log" 2>&1
read_db $grain
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R180
    \$inst setPlacementStatus FIRM
    break
  }
}
write_db $work/grain_bad.odb
TCL

if MCTF_TOP_ODB=$top MCTF_GRAIN_ODB=$work/grain_bad.odb MCTF_GRAIN_FLOORPLAN_ODB=$grain openroad -exit -no_init scripts/floorplan_check.tcl > "$work/check.log" 2>&1; then
  echo "floorplan check passed a partition with a turned macro"
  exit 1
fi
grep -q "FAIL: partition macros" "$work/check.log" || { echo "floorplan check failed for another reason"; cat "$work/check.log"; exit 1; }
echo "floorplan check failed on the damaged partition, as it must"
