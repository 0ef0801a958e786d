#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/layers3}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog
jobs=${JOBS:-3}
layers=3
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work"/*.log
start=$(date +%s)

# bench sources at LAYERS = 3
# Sign-off's bench may not override a parameter of dut, so the layer count is
# changed in copies of the model and of the bench top.
sed "s/^  localparam int LAYERS = 4;/  localparam int LAYERS = $layers;/" \
  "$root/model/wte_model_pkg.sv" > "$work/wte_model_pkg.sv"
sed 's/^  wte dut (/  wte #(.LAYERS(LAYERS)) dut (/' \
  "$root/tb/wte_tb.sv" > "$work/wte_tb.sv"
if ! grep -q "^  localparam int LAYERS = $layers;" "$work/wte_model_pkg.sv" ||
   ! grep -q '^  wte #(.LAYERS(LAYERS)) dut (' "$work/wte_tb.sv"; then
  echo "LAYERS3 BENCH FAIL: the layer count could not be set in the copied sources"
  exit 1
fi

# kit SRAM models
# the kit's model ORs the write data into the old word, so the write is corrected
for ram in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$kit/$ram.v" > "$work/$ram.v"
  if grep -q 'wd_in) |' "$work/$ram.v"; then
    echo "LAYERS3 BENCH FAIL: the write of $ram could not be corrected"
    exit 1
  fi
done

# build
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module wte_tb -o bench \
    "$root/tests/layers3/cells.sv" "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v" \
    "${sources[@]}" \
    "$work/wte_model_pkg.sv" "$root/tb/wte_tb_pkg.sv" "$root/tb/wte_tb_if.sv" \
    "$root/tb/wte_bench_pkg.sv" "$work/wte_tb.sv" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "LAYERS3 BENCH FAIL: build, log in $work/build.log"
  exit 1
fi

# runs
# Every run of design.json is made, with the period of core_clk added last as
# sign-off does. A run passes when its last line is BENCH PASS and it printed
# no BENCH FAIL and no error.
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
failed=()
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$work/$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/bench" $run +period_ns=0.941 > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "pass  $name  $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL  $name  (exit $status): $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || tail -1 "$log")"
    failed+=("$name")
  fi
done

seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -ne 0 ]; then
  echo "LAYERS3 BENCH FAIL: ${#failed[@]} of ${#runs[@]} runs failed (${failed[*]}), $seconds s, logs in $work"
  exit 1
fi
echo "LAYERS3 BENCH PASS: ${#runs[@]} runs at LAYERS = $layers, $seconds s"
