#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL_ROOT:-$root}
work=${WORK:-$root/build/checks/four_state}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog
mkdir -p "$work"
work=$(cd "$work" && pwd)

# kit models
# the RTL instantiates the LVT clock gate and the kit has RVT models only, so
# the cell is renamed in a copy. the SRAM models lose their path delay, whose
# syntax Icarus rejects.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/cells_seq_lvt.v"
for ram in fakeram_256x128 fakeram7_256x32; do
  sed '/\*> rd_out/d' "$kit/$ram.v" > "$work/$ram.v"
done

# compile
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${rtl[@]}"; do
  sources+=("$rtl_root/$file")
done
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    "$root/tests/four_state/four_state_tb.sv" "${sources[@]}" \
    "$work/cells_seq_lvt.v" "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FOUR-STATE FAIL: compile"
  exit 1
fi

# simulate
# an assertion message of the RTL fails the check too
cd "$work"
status=0
timeout 600 vvp -n four_state.vvp > simulate.log 2>&1 || status=$?
grep -v -e '^ERROR:' -e '^ *Time:' simulate.log
assertions=$(grep -c '^ERROR:' simulate.log || true)
echo "RTL assertions failed: $assertions"
grep -m 3 '^ERROR:' simulate.log || true
if [ $status -ne 0 ] || [ "$assertions" -ne 0 ] || ! grep -q '^FOUR-STATE PASS$' simulate.log; then
  echo "four-state check failed (exit $status), log in $work/simulate.log"
  exit 1
fi
