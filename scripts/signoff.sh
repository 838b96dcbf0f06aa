#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
source scripts/steps.sh

signoff_level() {
  local level=$1
  local log=build/signoff-$level.log
  signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" 2>&1 | tee "$log"
  tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

own() {
  local name=$1
  shift
  "$@" 2>&1 | tee "build/own/$name.log"
}

mkdir -p build/own

# ----------------------------------------------------------------------------
# Partition, then the top that reads its views
# ----------------------------------------------------------------------------
step "lane to GDS and views" make lane-final lane-views
step "lane sign-off"         signoff_level lane
step "dpd to GDS"            make dpd-final
step "dpd sign-off"          signoff_level dpd

# ----------------------------------------------------------------------------
# Own checks on the signed-off layouts
# ----------------------------------------------------------------------------
for check in flat-timing clock-report cell-mix ir-targets scan-shift xprop-reset; do
  step "$check" own "$check" make --no-print-directory "$check"
done

if ((${#failed[@]})); then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "every level signed off and every own check passed"
