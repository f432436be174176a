#!/usr/bin/env bash
# ==============================================================================
# four_state.sh  -  control outputs known after reset, netlist
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=""
broken=0
break_cell='u_matrix\.mat_valid'
status_bit=""
while (( $# )); do
  case $1 in
    --netlist)    netlist=$2; shift 2 ;;
    --break)      broken=1; shift ;;
    --break-cell) broken=1; break_cell=$2; shift 2 ;;
    --status-bit) status_bit=$2; shift 2 ;;
    *) echo "usage: scripts/four_state.sh [--netlist FILE] [--status-bit N] [--break | --break-cell NAME]" >&2; exit 2 ;;
  esac
done
verdicts=8
plusargs=()
if [[ -n $status_bit ]]; then
  verdicts=9
  plusargs=("+status_bit=$status_bit")
fi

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

# The broken copy takes the reset off one flop, by default the one behind
# mat_valid
if (( broken )); then
  sed -E '/^ *sg13g2_sdf[a-z0-9_]+ \\?'"$break_cell"'[$ ]/,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/' \
    "$netlist" > "$run/no_reset.v"
  changes=$(diff "$netlist" "$run/no_reset.v" | grep -c '^>' || true)
  (( changes == 1 )) || stop "the reset of $break_cell was not found"
  echo "break: reset pin of $break_cell tied high in $run/no_reset.v"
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

vvp -n "$run/four_state.vvp" "${plusargs[@]}" > "$run/sim.log" 2>&1 || true
grep -vE '^(VCD|\S+: \$finish)' "$run/sim.log" | grep -v '^$' | head -n 40 || true

# Verdict
passed=$(grep -c '^PASS ' "$run/sim.log" || true)
failed=$(grep -c '^FAIL ' "$run/sim.log" || true)
if (( passed + failed != verdicts )); then
  stop "simulation gave $((passed + failed)) verdicts for $verdicts checks, see $run/sim.log"
fi
summary
(( failed == 0 ))
