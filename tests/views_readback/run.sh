#!/bin/bash
# Reads the block's Liberty views back into a top level that holds the block
# as one instance, and compares each port's slack there with the block's own
# flat timing of the hand-off netlist and parasitics, at SS, TT and FF
# (tests/views_readback/compare.py gives the bounds).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS:?VIEWS names the views folder}
work=${WORK:-$root/build/checks/views_readback}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"
for file in wte.v wte_func_views.sdc wte_slow.lib wte_typical.lib wte_fast.lib \
    wte_slow.spef wte_typical.spef wte_fast.spef; do
  [ -s "$views/$file" ] || { echo "views-readback: $views/$file missing"; exit 1; }
done
python3 "$root/tests/views_readback/top.py" "$views/wte.v" "$work/wte_top.v"

status=0
for corner in slow typical fast; do
  pids=()
  for kind in view flat; do
    READBACK_KIND=$kind VIEW_CORNER=$corner VIEWS=$views VIEW_LIB=$views/wte_$corner.lib \
      TOP_NETLIST=$work/wte_top.v OUT=$work/${kind}_$corner.txt \
      timeout 900 sta -no_init -no_splash -exit "$root/tests/views_readback/readback.tcl" \
      > "$work/${kind}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for index in 0 1; do
    if ! wait "${pids[$index]}"; then
      echo "views-readback: the $([ $index = 0 ] && echo view || echo flat) run at $corner failed"
      tail -5 "$work/$([ $index = 0 ] && echo view || echo flat)_$corner.log"
      status=1
    fi
  done
  for kind in view flat; do
    grep -q "^readback $kind $corner: " "$work/${kind}_$corner.log" || {
      echo "views-readback: the $kind run at $corner did not end"; status=1; }
  done
  [ $status = 0 ] || continue
  python3 "$root/tests/views_readback/compare.py" "$corner" "$work/flat_$corner.txt" "$work/view_$corner.txt" \
    | tee "$work/compare_$corner.txt" || status=1
done
if [ $status != 0 ]; then
  echo "VIEWS-READBACK FAIL"
  exit 1
fi
echo "VIEWS-READBACK PASS"
