#!/usr/bin/env bash
# ==============================================================================
# run_lanes2.sh  -  testbench runs on a two-lane build of the RTL
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

COPY=build/lanes2/rtl

# Two-lane copy of the RTL
rm -rf "$COPY"
mkdir -p "$COPY"
cp rtl/*.sv "$COPY/"
sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)3\b/\12/' "$COPY/flinders_cov.sv"
if ! grep -Eq 'parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*2\b' "$COPY/flinders_cov.sv"; then
  echo "LANES default not found in flinders_cov.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# Two-lane cases
RUNS=()
for folder in tests/cases/lanes2_*/; do
  RUNS+=("$(basename "$folder")")
done
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "no two-lane cases in tests/cases"
  echo "0 passed, 1 failed"
  exit 1
fi

RTL_DIR=$COPY BUILD_DIR=build/lanes2 scripts/run_bench.sh "${RUNS[@]}"
