#!/usr/bin/env bash
# ==============================================================================
# scaler_cycles.sh  -  cycle counts of the scaler alone
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/scaler_cycles}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD_DIR"

# The PDK cell models are compiled too, because clock_gate instantiates
# sg13g2_slgcp_1.
verilator --binary --timing --top-module scaler_cycles_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$BUILD_DIR/obj" -o scaler_cycles_tb \
  rtl/flinders_pkg.sv rtl/scaler.sv rtl/scaler_multiply.sv rtl/clock_gate.sv \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" tb/scaler_cycles_tb.sv \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -n 30 "$BUILD_DIR/build.log"; exit 1; }

"$BUILD_DIR/obj/scaler_cycles_tb" > "$BUILD_DIR/run.log" 2>&1 || true
grep -E "^(MEASURE|MISMATCH)" "$BUILD_DIR/run.log" || true
grep -qx "BENCH PASS" "$BUILD_DIR/run.log"
