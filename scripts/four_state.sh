#!/usr/bin/env bash
# ==============================================================================
# four_state.sh  -  control outputs known after reset, netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=""
broken=0
while (( $# )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --break)   broken=1; shift ;;
    *) echo "usage: scripts/four_state.sh [--netlist FILE] [--break]" >&2; exit 2 ;;
  esac
done

build=build/four_state
passed=0
failed=0

summary() {
  echo "$passed passed, $failed failed"
}

stop() {
  echo "FAIL $*"
  failed=$((failed + 1))
  summary
  exit 1
}

source scripts/netlist.sh

# Netlist
if [[ -z $netlist ]]; then
  netlist=$(netlist_of_record "$build") || stop "no netlist"
fi
[[ -s $netlist ]] || stop "no netlist at $netlist"
echo "netlist: $netlist"

run=$build/run
(( broken )) && run=$build/break
rm -rf "$run"
mkdir -p "$run"

# The broken copy takes the reset off the flop behind mat_valid
if (( broken )); then
  sed -E '/^ *sg13g2_sdf[a-z0-9_]+ \\u_matrix\.mat_valid\$_DFF/,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/' \
    "$netlist" > "$run/no_reset.v"
  changes=$(diff "$netlist" "$run/no_reset.v" | grep -c '^>' || true)
  (( changes == 1 )) || stop "the reset of u_matrix.mat_valid was not found"
  echo "break: reset pin of u_matrix.mat_valid tied high in $run/no_reset.v"
  netlist=$run/no_reset.v
fi

# Simulation. Icarus is used because Verilator skips the models' specify
# blocks, which leaves the delayed clock of their timing checks undriven, and
# because it has no X.
kit_models "$netlist" "$run" > "$run/models.txt" || stop "kit models"
mapfile -t models < "$run/models.txt"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$run/four_state.vvp" \
  tests/four_state/four_state_tb.sv "$netlist" "${models[@]}" 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path' > "$run/compile.log" || true
[[ -s $run/four_state.vvp ]] || { cat "$run/compile.log"; stop "compile"; }

vvp -n "$run/four_state.vvp" > "$run/sim.log" 2>&1 || true
grep -vE '^(VCD|\S+: \$finish)' "$run/sim.log" | grep -v '^$' | head -n 40 || true

# Verdict
passed=$(grep -c '^PASS ' "$run/sim.log" || true)
failed=$(grep -c '^FAIL ' "$run/sim.log" || true)
if (( passed + failed != 8 )); then
  stop "simulation gave $((passed + failed)) verdicts for 8 outputs, see $run/sim.log"
fi
summary
(( failed == 0 ))
