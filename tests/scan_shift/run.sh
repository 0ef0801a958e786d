#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
placed=${PLACED_ODB:-$root/build/wte/3_3_place.odb}
chain_list=${SCAN_CHAINS_FILE:-$(dirname "$placed")/scan_chains.txt}
work=${WORK:-$root/build/checks/scan_shift}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog
mkdir -p "$work"
work=$(cd "$work" && pwd)
for file in "$placed" "$chain_list"; do
  if [ ! -f "$file" ]; then
    echo "SCAN-SHIFT FAIL: $file is missing"
    exit 1
  fi
done

# netlist
netlist=${NETLIST:-$work/wte_placed.v}
if [ -z "${NETLIST:-}" ]; then
  if ! PLACED_ODB=$placed NETLIST=$netlist openroad -no_init -threads 1 -exit \
      "$root/tests/scan_shift/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
    cat "$work/write_netlist.log"
    echo "SCAN-SHIFT FAIL: netlist"
    exit 1
  fi
fi

# chain table
if ! python3 "$root/tests/scan_shift/chain_table.py" "$chain_list" "$netlist" "$work/chains.txt"; then
  echo "SCAN-SHIFT FAIL: chain list"
  exit 1
fi

# cell models
# the kit has RVT models only, so each flavour is a renamed copy. flops and
# latches get 20 ps on their outputs, because with zero delay a flop behind
# a clock gate sees the edge a delta later than its neighbour on the free
# clock and takes the neighbour's new bit.
models=()
for flavour in L R SL; do
  for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    copy=$work/cells_${library%%_*}_$flavour.v
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
      "$kit/stdcell/asap7sc7p5t_$library.v" > "$copy"
    models+=("$copy")
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/stdcell/empty.v" > "$work/cells_empty_$flavour.v"
  models+=("$work/cells_empty_$flavour.v")
done

# the SRAMs see random addresses in shift, so their X warnings and array
# corruption are turned off. Icarus rejects their path delay.
for ram in fakeram_256x128 fakeram7_256x32; do
  sed -e '/\*> rd_out/d' -e '/\$display/d' -e 's/corrupt_mem_on_X_p = 1/corrupt_mem_on_X_p = 0/' \
    "$kit/$ram.v" > "$work/$ram.v"
  models+=("$work/$ram.v")
done

# compile
if ! iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$root/tests/scan_shift/scan_shift_tb.sv" "$netlist" "${models[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log"
  echo "SCAN-SHIFT FAIL: compile"
  exit 1
fi

# simulate
cd "$work"
status=0
timeout 3600 vvp -n scan_shift.vvp +chains="$work/chains.txt" > simulate.log 2>&1 || status=$?
grep -v '^shift ' simulate.log
if [ $status -ne 0 ] || ! grep -q '^SCAN-SHIFT PASS$' simulate.log; then
  echo "scan shift check failed (exit $status), log in $work/simulate.log"
  exit 1
fi
