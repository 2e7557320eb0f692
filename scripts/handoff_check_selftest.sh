#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "${HANDOFF:?HANDOFF is not set}")
flat=$(realpath -m "${HANDOFF_FLAT_ARCS:-$handoff.check}")
work=$(realpath -m "${HANDOFF_SELFTEST_WORK:-$handoff.selftest}")
pin=${HANDOFF_SELFTEST_PIN:-blk_valid}
for file in "$handoff/botley_mctf.lef" "$handoff/botley_mctf_ss.lib" "$flat/flat_func_slow.arcs" "$flat/flat_shift_fast.arcs"; do
  [[ -s $file ]] || { echo "handoff selftest: $file is missing; run the hand-off check first"; exit 1; }
done
rm -rf "$work"
status=0

# a copy of the hand-off folder with one file replaced
damaged_copy() {
  local name=$1
  mkdir -p "$work/$name"
  for file in "$handoff"/*; do
    ln -s "$file" "$work/$name/$(basename "$file")"
  done
}

expect_failure() {
  local name=$1 reason=$2 arcs=${3:-$flat}
  if HANDOFF=$work/$name HANDOFF_FLAT_ARCS=$arcs HANDOFF_CHECK_WORK=$work/$name.check \
      bash "$root/scripts/handoff_check.sh" > "$work/$name.log" 2>&1; then
    echo "handoff selftest: the check passed the $name copy"
    status=1
  elif grep -q -- "$reason" "$work/$name.log"; then
    echo "handoff selftest: the check failed on the $name copy, as it must: $(grep -m 1 -- "$reason" "$work/$name.log")"
  else
    echo "handoff selftest: the check failed on the $name copy for another reason, see $work/$name.log"
    status=1
  fi
}

# abstract without one pin
damaged_copy missing_pin
rm "$work/missing_pin/botley_mctf.lef"
awk -v pin="$pin" '$0 == "  PIN " pin { skip = 1 } !skip { print } $0 == "  END " pin { skip = 0 }' \
  "$handoff/botley_mctf.lef" > "$work/missing_pin/botley_mctf.lef"
if cmp -s "$handoff/botley_mctf.lef" "$work/missing_pin/botley_mctf.lef"; then
  echo "handoff selftest: $pin not found in the abstract"
  exit 1
fi
expect_failure missing_pin "chip ports reach no pin of the abstract: $pin"

# liberty view without the setup arc of that pin at ss
damaged_copy missing_arc
rm "$work/missing_arc/botley_mctf_ss.lib"
"${PYTHON_EXE:-python3}" - "$handoff/botley_mctf_ss.lib" "$work/missing_arc/botley_mctf_ss.lib" "$pin" <<'PYTHON'
import sys
source, target, pin = sys.argv[1:]
lines = open(source).read().split("\n")
start = lines.index(f'    pin ("{pin}") {{')
for index in range(start, len(lines)):
    if lines[index].strip() == "timing_type : setup_rising;":
        first = index - 2
        last = next(end for end in range(index, len(lines)) if lines[end] == lines[first].replace("timing () {", "}"))
        del lines[first:last + 1]
        break
else:
    sys.exit(f"no setup arc on {pin}")
open(target, "w").write("\n".join(lines))
PYTHON
expect_failure missing_arc "flat arcs missing from the view, first \[('$pin'"

# flat timing with the partition's clock pin slower at SS than the edge its view was written at
damaged_copy slow_clock_pin
mkdir -p "$work/slow_clock_pin.flat"
cp "$flat"/*.arcs "$work/slow_clock_pin.flat/"
sed -i '/^block_clock /d' "$work/slow_clock_pin.flat/flat_func_slow.arcs"
echo "block_clock u_grain/clk 999.00 clkbuf_u_grain_clk_pin/Y" >> "$work/slow_clock_pin.flat/flat_func_slow.arcs"
expect_failure slow_clock_pin "partition clock edge slow: FAIL, 999.00 ps" "$work/slow_clock_pin.flat"

exit $status
