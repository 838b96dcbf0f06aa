#!/usr/bin/env bash
# ============================================================================
# gatesim_flat.sh  Testbench on the final netlists of both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=${OUT:-build/gatesim_flat}
design=designs/dpd.json
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seeds=(1 2)

# The workload run is the longest of the list, at about 210 s on run C04
run_limit=900

finish() {
  echo "GATESIM FLAT $1"
  [[ $1 == PASS ]] && exit 0
  exit 1
}

read_design() {
  python3 -c "import json; d=json.load(open('$design')); print($1)"
}
bench=$(read_design "' '.join(d['bench']['files'])")
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------
top_netlist=$build/dpd/results/asap7/dpd/base/6_final.v
lane_netlist=$build/lane/results/asap7/lane/base/6_final.v
for netlist in "$top_netlist" "$lane_netlist"; do
  [[ -s $netlist ]] || { echo "FAIL  netlist $netlist is missing"; finish FAIL; }
done

mkdir -p "$out"
python3 scripts/gatesim_cells.py "$out/cells.sv" --skip tb/cells/*.sv \
  || { echo "FAIL  cell models"; finish FAIL; }

# Under Verilator the kit's flop models pass a new value on to the next flop
# in the same edge, so only its combinational models are read. The sequential
# cells come from the generated file.
kit_models=()
for group in AO INVBUF OA SIMPLE; do
  kit_models+=("$stdcell/asap7sc7p5t_${group}_RVT_TT_201020.v")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The package is read for the constants of the reference model
start=$SECONDS
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module dpd_tb -o bench --x-initial unique --x-assign unique \
  --Mdir "$out/obj" -j 2 tb/cells/*.sv "${kit_models[@]}" "$out/cells.sv" \
  "$lane_netlist" "$top_netlist" rtl/dpd_pkg.sv $bench >"$out/build.log" 2>&1 \
  || { grep -m20 "%Error\|error:" "$out/build.log"; echo "FAIL  build, see $out/build.log"; finish FAIL; }
echo "built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=PASS
for run in "${runs[@]}"; do
  for seed in "${seeds[@]}"; do
    name="$(echo "$run" | sed 's/+//g; s/ /,/g')"
    log="$out/$name.random$seed.log"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout "$run_limit" "$out/obj/bench" $run +period_ns=0.889 +verilator+rand+reset+2 \
      +verilator+seed+$seed >"$log" 2>&1
    code=$?
    took=$((SECONDS - start))
    last=$(grep -v '^- \|^$' "$log" | tail -1)
    if [[ $code -eq 124 ]]; then
      echo "FAIL  $name  random start $seed  time-out after $took s"
      status=FAIL
    elif [[ $code -ne 0 ]]; then
      echo "FAIL  $name  random start $seed  $took s  (exit code $code)"
      status=FAIL
    elif [[ "$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
      echo "FAIL  $name  random start $seed  $took s  ($last)"
      status=FAIL
    else
      echo "PASS  $name  random start $seed  $took s"
    fi
  done
done
finish $status
