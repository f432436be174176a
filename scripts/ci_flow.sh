#!/usr/bin/env bash
# ==============================================================================
# ci_flow.sh  -  flow through global placement and its checks
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
RESULTS=build/flow/results/ihp-sg13g2/flinders_cov/base
REPORTS=build/flow/reports/ihp-sg13g2/flinders_cov/base/ci
PLACED=$RESULTS/3_3_place_gp.odb

# Tools keep settings under HOME; give them a folder of their own when HOME
# is unset or empty.
if [ -z "${HOME:-}" ] || [ ! -w "${HOME:-/nonexistent}" ]; then
  export HOME=$PWD/build/home
  mkdir -p "$HOME"
fi

failed=()
step() {
  local name=$1
  shift
  echo "---- $name"
  if "$@"; then
    echo "---- $name: passed"
  else
    echo "---- $name: FAILED"
    failed+=("$name")
  fi
}

# Flow
step flow make --no-print-directory NUM_CORES="$NUM_CORES" synth floorplan global-place
if [ ! -f "$PLACED" ]; then
  echo "ci_flow: no placed database, nothing further can be checked"
  exit 1
fi
mkdir -p "$REPORTS"

# Constraints, macros and supplies on the placed design
for mode in func shift; do
  step "constraints ($mode)" env CHECK_ODB="$PLACED" CHECK_SDC="constraints/$mode.sdc" CHECK_MODE="$mode" \
    CHECK_REPORTS="$REPORTS" openroad -threads "$NUM_CORES" -no_splash -exit scripts/check_constraints.tcl \
    -log "$REPORTS/constraints_$mode.log"
done

# Early sign-off of the constraints
step "signoff early" signoff run signoff/flinders_cov.toml --early "$PLACED"

# Floorplan and scan targets, and the check's own failure case
step "floorplan check" make --no-print-directory check-floorplan
step "floorplan check selftest" make --no-print-directory check-floorplan-selftest

if [ ${#failed[@]} -gt 0 ]; then
  printf 'ci_flow: failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "ci_flow: flow and checks passed"
