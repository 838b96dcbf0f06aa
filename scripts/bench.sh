#!/usr/bin/env bash
# ============================================================================
# bench.sh  Builds the testbench and runs each of its runs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/dpd.json}
out=${OUT:-build/sim}
threads=${THREADS:-4}

read_design() {
  python3 -c "import json,sys; d=json.load(open('$design')); print($1)"
}
rtl=$(read_design "' '.join(d['files'])")
bench=$(read_design "' '.join(d['bench']['files'])")
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")

# Build
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dpd_tb -o bench --x-initial unique --x-assign unique \
  --Mdir "$out/obj" -j "$threads" tb/cells/*.sv $rtl $bench >"$out/build.log" 2>&1 \
  || { grep -m20 "%Error\|error:" "$out/build.log"; echo "bench build failed"; exit 1; }

# Runs
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  # Registers and SRAM words without a reset start at random values, as in
  # gate-level simulation. At the default of zero, two checks had read
  # never-loaded words as zero and passed.
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/bench" $run +period_ns=0.889 +verilator+rand+reset+2 +verilator+seed+7 \
    >"$out/$name.log" 2>&1
  last=$(grep -v '^- \|^$' "$out/$name.log" | tail -1)
  grep -h '^FIGURE' "$out/$name.log"
  if [[ "$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$out/$name.log"; then
    echo "FAIL  $name  ($last)"
    status=1
  else
    echo "PASS  $name"
  fi
done
exit $status
