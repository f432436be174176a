#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh  -  build and run the top-level testbench
# ==============================================================================
#
# Usage: scripts/run_bench.sh [RUN ...]
#   RTL_DIR    RTL folder to build (default rtl)
#   TB_FILE    testbench source (default tb/flinders_cov_tb.sv)
#   BUILD_DIR  build folder (default build/bench)
#   JOBS       compile jobs (default 4)

set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${RTL_DIR:-rtl}
TB_FILE=${TB_FILE:-tb/flinders_cov_tb.sv}
BUILD_DIR=${BUILD_DIR:-build/bench}
JOBS=${JOBS:-4}
PERIOD_NS=7.272

RUNS=("$@")
if [ ${#RUNS[@]} -eq 0 ]; then
  RUNS=(workload same_lag resets ring_reset control saturation bank_spacing bank_reset weight_port)
fi

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SOURCES=("$RTL_DIR/flinders_pkg.sv")
for file in "$RTL_DIR"/*.sv; do
  [ "$(basename "$file")" = flinders_pkg.sv ] || SOURCES+=("$file")
done
SOURCES+=(
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$CELLS/sg13g2_stdcell.v"
  "$CELLS/sg13g2_udp.v"
  "$TB_FILE"
)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$BUILD_DIR/logs"
echo "building in $BUILD_DIR"
if ! verilator --binary --timing -j "$JOBS" \
      --top-module flinders_cov_tb --timescale 1ns/1ps \
      +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$BUILD_DIR/obj" -o flinders_cov_tb \
      "${SOURCES[@]}" > "$BUILD_DIR/logs/build.log" 2>&1; then
  tail -n 30 "$BUILD_DIR/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

passed=0
failed=0
for run in "${RUNS[@]}"; do
  log=$BUILD_DIR/logs/$run.log
  start=$(date +%s.%N)
  "$BUILD_DIR/obj/flinders_cov_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-14s %6.2f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-14s %6.2f s  (%s)\n" "$run" "$seconds" "$log"
    grep -m 3 -A 2 "MISMATCH" "$log" | sed 's/^/      /' || true
  fi
  grep -E "^(FIGURE|MEASURE)" "$log" | sed 's/^/      /' || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
