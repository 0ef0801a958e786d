#!/bin/bash
# Every bench run from random start states: the RTL that a design description
# names (DESIGN_JSON, by default the project's design.json) is built with the
# bench at LAYERS = 4, and each run of the bench is made once for each seed
# of SEEDS with every variable randomised at time 0 (+verilator+rand+reset+2),
# in place of the run's own start options. A run passes as in sign-off's bench
# check: its last line is BENCH PASS, with no BENCH FAIL, error or failed
# assertion. Seeds 3, 6 and 7 are start states from which the RTL assertions
# of release 1.0 fired at time 0, before any reset; since then each module's
# assertions wait for its reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${DESIGN_JSON:-$root/design.json}
work=${WORK:-$root/build/checks/random_start}
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog
jobs=${JOBS:-4}
seeds=${SEEDS:-3 6 7}
if [ ! -f "$design" ]; then
  echo "RANDOM START FAIL: no design description $design"
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work"/*.log
start=$(date +%s)

# kit SRAM models
# the kit's model ORs the write data into the old word, so the write is corrected
for ram in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$kit/$ram.v" > "$work/$ram.v"
  if grep -q 'wd_in) |' "$work/$ram.v"; then
    echo "RANDOM START FAIL: the write of $ram could not be corrected"
    exit 1
  fi
done

# build
# file paths in a design description count from the project's root
mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
paths=()
for file in "${sources[@]}"; do
  case "$file" in /*) paths+=("$file") ;; *) paths+=("$root/$file") ;; esac
done
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module wte_tb -o bench \
    "$root/tests/layers3/cells.sv" "$work/fakeram_256x128.v" "$work/fakeram7_256x32.v" \
    "${paths[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "RANDOM START FAIL: build, log in $work/build.log"
  exit 1
fi

# runs
# each run's own +verilator+ options give way to the random start
mapfile -t tests < <(python3 -c 'import json, sys; print("\n".join(" ".join(a for a in p.split() if not a.startswith("+verilator+")) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
runs=()
for test in "${tests[@]}"; do
  for seed in $seeds; do
    runs+=("$test +verilator+rand+reset+2 +verilator+seed+$seed")
  done
done
cd "$root"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I RUN sh -c '
  name=$(echo "RUN" | tr -d "+" | tr " " ",")
  log="'"$work"'/$name.log"
  status=0
  timeout 600 "'"$work"'/obj/bench" RUN +period_ns=0.941 > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] &&
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name  (exit $status): $(grep -m 1 -e "BENCH FAIL" -e "%Error" "$log" || tail -1 "$log")"
  fi' | sort > "$work/results.txt"
cat "$work/results.txt"

seconds=$(( $(date +%s) - start ))
total=${#runs[@]}
passed=$(grep -c '^pass ' "$work/results.txt" || true)
if [ "$passed" -ne "$total" ]; then
  echo "RANDOM START FAIL: $((total - passed)) of $total runs failed, $seconds s, logs in $work"
  exit 1
fi
echo "RANDOM START PASS: $total runs from seeds $seeds, $seconds s"
