#!/usr/bin/env bash
# ==============================================================================
# run_lanes2.sh  -  testbench runs on a two-lane build of the RTL
# ==============================================================================
#
# Usage: scripts/run_lanes2.sh [RUN ...]   (default: every lanes2_* case)
#   RTL_SOURCE  RTL folder to copy (default rtl)
#   TB_FILE     testbench source (default tb/flinders_cov_tb.sv)
#   BUILD_DIR   build folder (default build/lanes2)

set -euo pipefail
cd "$(dirname "$0")/.."

RTL_SOURCE=${RTL_SOURCE:-rtl}
BUILD_DIR=${BUILD_DIR:-build/lanes2}
COPY=$BUILD_DIR/rtl

# Two-lane copy of the RTL
rm -rf "$COPY"
mkdir -p "$COPY"
cp "$RTL_SOURCE"/*.sv "$COPY/"
sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)3\b/\12/' "$COPY/flinders_cov.sv"
if ! grep -Eq 'parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*2\b' "$COPY/flinders_cov.sv"; then
  echo "LANES default not found in flinders_cov.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# Two-lane cases
RUNS=("$@")
if [ ${#RUNS[@]} -eq 0 ]; then
  for folder in tests/cases/lanes2_*/; do
    RUNS+=("$(basename "$folder")")
  done
fi
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "no two-lane cases in tests/cases"
  echo "0 passed, 1 failed"
  exit 1
fi

RTL_DIR=$COPY BUILD_DIR=$BUILD_DIR scripts/run_bench.sh "${RUNS[@]}"
