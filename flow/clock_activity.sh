#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${CLOCK_REPORT_ODB:?CLOCK_REPORT_ODB is not set}
work=${CLOCK_ACTIVITY_DIR:?CLOCK_ACTIVITY_DIR is not set}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog
jobs=${CLOCK_ACTIVITY_JOBS:-4}
if [ ! -f "$odb" ]; then
  echo "clock activity: $odb is missing"
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/activity.tsv"

# netlist and net counters
start=$(date +%s)
if ! CLOCK_ACTIVITY_DIR=$work openroad -no_init -threads 1 -exit "$root/flow/clock_netlist.tcl" \
    > "$work/netlist.log" 2>&1; then
  tail -20 "$work/netlist.log"
  echo "clock activity: netlist not written"
  exit 1
fi
echo "netlist: $(grep 'nets counted' "$work/netlist.log"), $(( $(date +%s) - start )) s"

# cell models
# The kit has RVT models only, so each flavor is a renamed copy. Its
# sequential models left the reset outputs unset under Verilator (the bench
# failed its core reset check), so flops, latches and clock gates get plain
# models of their own, written for every size that the kit has.
models=()
for flavor in L R SL; do
  for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    copy=$work/cells_${library%%_*}_$flavor.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$kit/stdcell/asap7sc7p5t_$library.v" > "$copy"
    models+=("$copy")
  done
  sequential=$work/cells_SEQ_$flavor.v
  : > "$sequential"
  for size in x1 x2 x3; do
    printf 'module DFFHQN%s_ASAP7_75t_%s (output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= !D;\nendmodule\n' $size $flavor
    printf 'module DFFLQN%s_ASAP7_75t_%s (output reg QN, input D, CLK);\n  always @(negedge CLK) QN <= !D;\nendmodule\n' $size $flavor
    printf 'module DHL%s_ASAP7_75t_%s (output reg Q, input D, CLK);\n  always_latch if (CLK) Q = D;\nendmodule\n' $size $flavor
    printf 'module DLL%s_ASAP7_75t_%s (output reg Q, input D, CLK);\n  always_latch if (!CLK) Q = D;\nendmodule\n' $size $flavor
  done >> "$sequential"
  for size in x1 x2 x3 x4; do
    printf 'module SDFH%s_ASAP7_75t_%s (output reg QN, input D, SE, SI, CLK);\n  always @(posedge CLK) QN <= !(SE ? SI : D);\nendmodule\n' $size $flavor
    printf 'module SDFL%s_ASAP7_75t_%s (output reg QN, input D, SE, SI, CLK);\n  always @(negedge CLK) QN <= !(SE ? SI : D);\nendmodule\n' $size $flavor
  done >> "$sequential"
  printf 'module DFFHQx4_ASAP7_75t_%s (output reg Q, input D, CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n' $flavor >> "$sequential"
  printf 'module DFFLQx4_ASAP7_75t_%s (output reg Q, input D, CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n' $flavor >> "$sequential"
  printf 'module DFFASRHQNx1_ASAP7_75t_%s (output reg QN, input D, RESETN, SETN, CLK);\n  always @(posedge CLK or negedge RESETN or negedge SETN)\n    if (!RESETN) QN <= 1;\n    else if (!SETN) QN <= 0;\n    else QN <= !D;\nendmodule\n' $flavor >> "$sequential"
  for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
    printf 'module ICG%s_ASAP7_75t_%s (output GCLK, input ENA, SE, CLK);\n  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n' $size $flavor
  done >> "$sequential"
  models+=("$sequential")
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$kit/stdcell/empty.v" > "$work/cells_empty_$flavor.v"
  models+=("$work/cells_empty_$flavor.v")
done

# The kit's SRAM model ORs the write data into the old word, which breaks
# the bench's pixel checks, so the write is corrected.
for ram in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$kit/$ram.v" > "$work/$ram.v"
  if grep -q 'wd_in) |' "$work/$ram.v"; then
    echo "clock activity: the write of $ram could not be corrected"
    exit 1
  fi
  models+=("$work/$ram.v")
done

# build
start=$(date +%s)
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
rm -rf "$work/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module activity_top -o bench \
    "${bench_files[@]/#/$root/}" "$work/wte.v" "${models[@]}" "$work/activity_count.sv" \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "clock activity: build failed, log in $work/build.log"
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

# workload
start=$(date +%s)
cd "$work"
status=0
timeout 1800 "$work/obj/bench" +test=workload +period_ns=0.941 > "$work/simulate.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ "$(grep -v '^- ' simulate.log | tail -1)" != "BENCH PASS" ] ||
   grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' simulate.log; then
  tail -20 simulate.log
  echo "clock activity: workload failed (exit $status), log in $work/simulate.log"
  exit 1
fi
grep -e '^FIGURE' -e 'cycles$' simulate.log
echo "workload: $(( $(date +%s) - start )) s"

# counters written at the end of the run
if [ ! -s activity.tsv ] || ! head -1 activity.tsv | grep -q '^duration_ns [1-9]'; then
  echo "clock activity: no activity written"
  exit 1
fi
