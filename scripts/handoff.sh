#!/usr/bin/env bash
# ============================================================================
# handoff.sh  Hand-off views of both levels from one run's build
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build=${HANDOFF_BUILD:-build}
out=${HANDOFF:-build/handoff}
run=${HANDOFF_RUN:-}
checkout=${HANDOFF_CHECKOUT:-$(dirname "$build")}
action=${1:-all}

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

[[ $action == all || $action == check ]] || fail "unknown action $action"
[[ -n $out && $out != / && $(realpath -m "$out") != $(realpath -m "$build") ]] \
  || fail "HANDOFF=$out cannot hold the hand-off"

# ----------------------------------------------------------------------------
# Inputs of the run
# ----------------------------------------------------------------------------
dpd_results=$build/dpd/results/asap7/dpd/base
lane_results=$build/lane/results/asap7/lane/base
lane_views=$build/lane/views
constraints=$checkout/constraints

inputs=(
  "$dpd_results"/6_final.{gds,v,odb,def}
  "$lane_results"/6_final.{gds,v,odb,def}
  "$lane_views"/lane.{gds,lef,v} "$lane_views"/lane_{slow,fast,typical}.lib
  "$build"/signoff/{dpd,lane}/parasitics/{SS,FF,TT}.spef
  "$build"/signoff/{dpd,lane}/layout/final.v
  "$constraints"/{dpd,dpd_shift,lane,lane_shift}.sdc
)
for file in "${inputs[@]}"; do
  [[ -r $file ]] || fail "cannot read $file"
done
git -C "$checkout" rev-parse --git-dir >/dev/null 2>&1 \
  || fail "$checkout is no git checkout; set HANDOFF_CHECKOUT to the run's checkout"

# The partition views must be those of the final partition, and sign-off's
# extraction must be of the same layouts.
cmp -s "$lane_views/lane.v" "$lane_results/6_final.v" \
  || fail "$lane_views is older than the partition's final layout (make lane-views)"
cmp -s "$lane_views/lane.gds" "$lane_results/6_final.gds" \
  || fail "$lane_views/lane.gds is not the partition's final GDS (make lane-views)"
for level in dpd lane; do
  results=$build/$level/results/asap7/$level/base
  cmp -s "$build/signoff/$level/layout/final.v" "$results/6_final.v" \
    || fail "sign-off's layout of $level is not the flow's final one"
done

logs=$out/logs
work=$out/work

# ----------------------------------------------------------------------------
# Jobs, two at a time with one thread each
# ----------------------------------------------------------------------------
job() {
  local name=$1
  shift
  while (($(jobs -rp | wc -l) >= 2)); do
    wait -n || true
  done
  ( if "$@" >"$logs/$name.log" 2>&1; then echo pass; else echo FAIL; fi >"$logs/$name.status" ) &
}

# Waits for every job and fails if one of them failed.
settle() {
  wait
  local status failed=0
  for status in "$logs"/*.status; do
    [[ -e $status ]] || continue
    if [[ $(cat "$status") != pass ]]; then
      echo "FAIL: $(basename "$status" .status), see $logs/$(basename "$status" .status).log" >&2
      tail -n 5 "$logs/$(basename "$status" .status).log" >&2
      failed=1
    fi
    rm -f "$status"
  done
  return $failed
}

sta_run=(sta -no_init -exit -threads 1)
openroad_run=(openroad -no_init -exit -threads 1)

# The three sign-off sets of one level are equal when ASAP7's one extraction
# rule set serves every corner. Only the date line may differ.
spef_sets() {
  local level=$1 process
  for process in SS FF TT; do
    grep -v '^\*DATE' "$build/signoff/$level/parasitics/$process.spef" | sha256sum | cut -d' ' -f1
  done | sort -u | wc -l
}

spef_of() {
  local level=$1 corner=$2
  if [[ -e $out/$level.spef ]]; then
    echo "$out/$level.spef"
  else
    echo "$out/${level}_$corner.spef"
  fi
}

process_of() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
    typical) echo TT ;;
  esac
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
views() {
  rm -rf "$out"
  mkdir -p "$logs" "$work"

  # GDS and netlists
  cp "$dpd_results/6_final.gds" "$out/dpd.gds"
  cp "$lane_results/6_final.gds" "$out/lane.gds"
  cp "$dpd_results/6_final.v" "$out/dpd.v"
  cp "$lane_results/6_final.v" "$out/lane.v"

  # Parasitics as sign-off extracted them
  local level corner mode
  for level in dpd lane; do
    if [[ $(spef_sets "$level") == 1 ]]; then
      cp "$build/signoff/$level/parasitics/SS.spef" "$out/$level.spef"
    else
      for corner in slow fast typical; do
        cp "$build/signoff/$level/parasitics/$(process_of $corner).spef" "$out/${level}_$corner.spef"
      done
    fi
  done

  # Partition Liberty and abstract, as the top's flow read them
  cp "$lane_views"/lane_{slow,fast,typical}.lib "$lane_views/lane.lef" "$out/"

  # GDS content
  cat >"$work/gds_check.py" <<'EOF'
import sys
import klayout.db as db

def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

def below(layout, cell):
    iterator = db.RecursiveShapeIterator(layout, cell, layout.layer_indexes())
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count

def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell()
                  if shapes(layout, cell) == 0 and cell.child_cells() == 0)

failures = []
top_path, lane_path = sys.argv[1:3]
top = db.Layout()
top.read(top_path)
lane = db.Layout()
lane.read(lane_path)

tops = [cell.name for cell in top.top_cells()]
if tops != ["dpd"]:
    failures.append(f"dpd.gds has the top cells {tops}")
partition = top.cell("lane")
if partition is None:
    failures.append("dpd.gds has no lane cell")
else:
    placed = sum(1 for inst in top.cell("dpd").each_inst() if inst.cell.name == "lane")
    print(f"dpd.gds: top dpd, {placed} lane instances, lane cell with "
          f"{shapes(top, partition)} shapes of its own and {below(top, partition)} in all")
    if placed != 8:
        failures.append(f"dpd.gds places {placed} lane cells, not 8")
    if shapes(top, partition) == 0:
        failures.append("the lane cell in dpd.gds is empty")
    if shapes(top, partition) != shapes(lane, lane.cell("lane")):
        failures.append("the lane cell in dpd.gds differs from lane.gds")

tops = [cell.name for cell in lane.top_cells()]
print(f"lane.gds: top {tops}, {shapes(lane, lane.top_cells()[0])} shapes of its own")
if tops != ["lane"]:
    failures.append(f"lane.gds has the top cells {tops}")

# The kit gives the SRAM macro no layout, so its cell alone may be empty.
for name, layout in (("dpd.gds", top), ("lane.gds", lane)):
    empty = [cell for cell in empty_cells(layout) if cell != "fakeram7_64x21"]
    print(f"{name}: empty cells {empty_cells(layout)}")
    if empty:
        failures.append(f"{name} has empty cells {empty}")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
EOF
  job gds_check "${PYTHON_EXE:-python3}" "$work/gds_check.py" "$out/dpd.gds" "$out/lane.gds"

  # Abstract of the top
  job dpd_abstract env HANDOFF_ODB="$dpd_results/6_final.odb" HANDOFF_LEF="$out/dpd.lef" \
    HANDOFF_WORK="$work" HANDOFF_SUPPLY_PIN_LAYERS="M8 M9" \
    "${openroad_run[@]}" scripts/handoff_abstract.tcl

  # Stand-alone constraints of each level, mode and corner. The top's
  # functional sessions also give the port slews for its Liberty view.
  for level in dpd lane; do
    for mode in func shift; do
      local source=$constraints/$level.sdc
      [[ $mode == shift ]] && source=$constraints/${level}_shift.sdc
      for corner in slow fast typical; do
        local slews=""
        [[ $level == dpd && $mode == func ]] && slews=$work/dpd_port_slews_$corner.txt
        job "${level}_${mode}_${corner}_sdc" env HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner \
          HANDOFF_SDC_SOURCE="$source" HANDOFF_SDC="$out/${level}_${mode}_$corner.sdc" \
          HANDOFF_NETLIST="$out/$level.v" HANDOFF_SPEF="$(spef_of $level $corner)" \
          HANDOFF_LANE_LIB="$out/lane_$corner.lib" HANDOFF_WORK="$work" HANDOFF_RUN="$run" \
          HANDOFF_PORT_SLEWS="$slews" "${sta_run[@]}" scripts/handoff_sdc.tcl
      done
    done
  done
  settle

  # Abstracts read back
  job dpd_lef_check env HANDOFF_LEVEL=dpd HANDOFF_ODB="$dpd_results/6_final.odb" \
    HANDOFF_DEF="$dpd_results/6_final.def" HANDOFF_LEF="$out/dpd.lef" HANDOFF_SUPPLY_PIN_LAYERS="M8 M9" \
    "${openroad_run[@]}" scripts/handoff_lef_check.tcl
  job lane_lef_check env HANDOFF_LEVEL=lane HANDOFF_ODB="$lane_results/6_final.odb" \
    HANDOFF_DEF="$lane_results/6_final.def" HANDOFF_LEF="$out/lane.lef" HANDOFF_SUPPLY_PIN_LAYERS="M6" \
    "${openroad_run[@]}" scripts/handoff_lef_check.tcl

  # Liberty of the top and its -min twin, one corner a session
  for corner in slow fast typical; do
    job "dpd_liberty_$corner" env HANDOFF_CORNER=$corner HANDOFF_NETLIST="$out/dpd.v" \
      HANDOFF_SPEF="$(spef_of dpd $corner)" HANDOFF_SDC_SOURCE="$constraints/dpd.sdc" \
      HANDOFF_LANE_LIB="$out/lane_$corner.lib" HANDOFF_LANE_LEF="$out/lane.lef" \
      HANDOFF_LIB="$out/dpd_$corner.lib" HANDOFF_LIB_MIN="$out/dpd_${corner}_min.lib" \
      HANDOFF_PORT_SLEWS="$work/dpd_port_slews_$corner.txt" HANDOFF_WORK="$work" \
      "${openroad_run[@]}" scripts/handoff_liberty.tcl
  done
  settle

  grep -h '^REFERENCE' "$logs"/*_sdc.log | sort >"$out/references.txt"
}

# ----------------------------------------------------------------------------
# Read-back of the top's Liberty against flat timing
# ----------------------------------------------------------------------------
check() {
  local file
  for file in dpd.v lane.v dpd_{slow,fast}{,_min}.lib dpd_func_{slow,fast}.sdc; do
    [[ -r $out/$file ]] || fail "cannot read $out/$file; run make handoff first"
  done
  mkdir -p "$logs" "$work"
  local corner
  for corner in slow fast; do
    job "flat_$corner" env FLAT_CORNER=$corner FLAT_SDC="$out/dpd_func_$corner.sdc" \
      FLAT_TOP_NETLIST="$out/dpd.v" FLAT_LANE_NETLIST="$out/lane.v" \
      FLAT_TOP_SPEF="$(spef_of dpd $corner)" FLAT_LANE_SPEF="$(spef_of lane $corner)" \
      HANDOFF_FLAT_SLACKS="$logs/flat_$corner.tsv" \
      "${sta_run[@]}" scripts/handoff_flat.tcl
  done
  settle || return 1
  for corner in slow fast; do
    job "readback_$corner" env READBACK_CORNER=$corner READBACK_LIB="$out/dpd_$corner.lib" \
      READBACK_LIB_MIN="$out/dpd_${corner}_min.lib" \
      READBACK_SDC="$out/dpd_func_$corner.sdc" READBACK_NETLIST="$out/dpd.v" \
      READBACK_FLAT="$logs/flat_$corner.tsv" READBACK_WORK="$work" \
      "${sta_run[@]}" scripts/liberty_readback.tcl
  done
  local status=0
  settle || status=1
  for corner in slow fast; do
    sed -n '/^Read-back of/,$p' "$logs/readback_$corner.log"
  done | tee "$out/readback.txt"
  return $status
}

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
manifest() {
  local readback=$1
  local commit dirty
  commit=$(git -C "$checkout" rev-parse HEAD)
  if git -C "$checkout" diff --quiet HEAD --; then
    dirty="clean"
  else
    dirty="dirty ($(git -C "$checkout" diff --name-only HEAD -- | wc -l) tracked files differ from the commit)"
  fi
  local level
  spef=()
  for level in dpd lane; do
    if [[ -e $out/$level.spef ]]; then
      spef+=("$level.spef for SS, FF and TT (sign-off's three extractions are equal, ASAP7 has one rule set)")
    else
      spef+=("${level}_{slow,fast,typical}.spef, as sign-off extracted them")
    fi
  done
  {
    echo "# MANIFEST  Hand-off views of Aubagne-DPD"
    echo
    echo "Generated by make handoff (scripts/handoff.sh) on $(date -u '+%Y-%m-%d %H:%M UTC')."
    echo "Run:       ${run:-not named (HANDOFF_RUN was empty)}"
    echo "Build:     $(realpath "$build")"
    echo "Checkout:  $(realpath "$checkout")"
    echo "Commit:    $commit, $dirty"
    echo "SPEF:      ${spef[0]}"
    echo "           ${spef[1]}"
    echo "Read-back: $readback"
    echo
    echo "Each file with its size in bytes and its SHA-256:"
    (cd "$out" && find . -type f ! -name MANIFEST ! -path './work/*' | sed 's|^\./||' | sort |
      while read -r file; do
        printf '%12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
      done)
  } >"$out/MANIFEST"
}

# ----------------------------------------------------------------------------
# Reports of the run
# ----------------------------------------------------------------------------
# The own checks' logs of the same run: flat timing and the clock report at
# SS and FF. A log is taken only once its check has ended and passed at both
# corners, since a hand-off made beside a running make signoff copied the
# clock report's first lines alone. The logs are read before the views are
# written, so that a missing or unfinished one stops the hand-off at once,
# and copied after them, since views() empties the hand-off folder.
report_logs() {
  local name log corner
  for name in flat-timing clock-report; do
    log=$build/own/$name.log
    [[ -r $log ]] || fail "cannot read $log; run make signoff first"
    for corner in slow fast; do
      grep -q "^PASS: .* at the $corner corner\$" "$log" ||
        fail "$log has no PASS line for the $corner corner; the check has not ended or has failed"
    done
    ! grep -q '^FAIL' "$log" || fail "$log holds a FAIL line"
  done
}

reports() {
  local name
  mkdir -p "$out/reports"
  for name in flat-timing clock-report; do
    cp "$build/own/$name.log" "$out/reports/$name.txt"
  done
}

start=$SECONDS
if [[ $action == all ]]; then
  report_logs
  views
  reports
fi
result=PASS
check || result=FAIL
rm -rf "$work"
manifest "$result, see readback.txt"
echo "Hand-off in $out ($(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s), read-back $result"
[[ $result == PASS ]]
