#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh  -  scan shift simulation of the stitched chains
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=""
broken=0
build=build/scan_sim
while (( $# )); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --break)   broken=1; shift ;;
    --work)    build=$2; shift 2 ;;
    *) echo "usage: scripts/scan_shift.sh [--netlist FILE] [--break] [--work FOLDER]" >&2; exit 2 ;;
  esac
done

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

# Netlist and chains
if [[ -z $netlist ]]; then
  netlist=$(netlist_of_record "$build") || stop "no netlist"
fi
[[ -s $netlist ]] || stop "no netlist at $netlist"
echo "netlist: $netlist"

run=$build/run
(( broken )) && run=$build/break
rm -rf "$run"
mkdir -p "$run"

python3 scripts/scan_chains.py "$netlist" --header "$run/scan_chains.svh" --order "$run/chains.txt" \
  | tee "$run/chains.log"

# The broken copy keeps the lengths traced on the intact netlist, so that the
# simulation and not the trace must find the cut.
if (( broken )); then
  python3 scripts/scan_chains.py "$netlist" --header /dev/null --cut 3 --cut-netlist "$run/cut.v" \
    | tail -n 1 || stop "could not cut chain 3"
  netlist=$run/cut.v
fi

# Simulation. Icarus is used because Verilator skips the models' specify
# blocks, which leaves the delayed clock of their timing checks undriven, and
# because it has no X.
kit_models "$netlist" "$run" > "$run/models.txt" || stop "kit models"
mapfile -t models < "$run/models.txt"
iverilog -g2012 -DFUNCTIONAL -I "$run" -s scan_shift_tb -o "$run/scan_shift.vvp" \
  tests/scan/scan_shift_tb.sv "$netlist" "${models[@]}" 2>&1 \
  | grep -v 'sorry: ifnone with an edge-sensitive path' > "$run/compile.log" || true
[[ -s $run/scan_shift.vvp ]] || { cat "$run/compile.log"; stop "compile"; }

vvp -n "$run/scan_shift.vvp" > "$run/sim.log" 2>&1 || true
grep -E '^(PASS|FAIL)|^chain [0-9]+: bit' "$run/sim.log" || true

# Verdict
passed=$(grep -c '^PASS chain' "$run/sim.log" || true)
failed=$(grep -c '^FAIL chain' "$run/sim.log" || true)
if (( passed + failed != 8 )); then
  stop "simulation gave $((passed + failed)) verdicts for 8 chains, see $run/sim.log"
fi

# Every scan flop on a chain
read -r flops on_chains < <(sed -n 's/^scan flops: \([0-9]*\), on chains: \([0-9]*\)$/\1 \2/p' "$run/chains.log") || true
if [[ -n ${flops:-} && $flops -gt 0 && $flops == "$on_chains" ]]; then
  echo "PASS all $flops functional scan flops lie on the chains"
  passed=$((passed + 1))
else
  echo "FAIL ${on_chains:-no} of ${flops:-no} scan flops lie on the chains"
  failed=$((failed + 1))
fi

# Spare flops, in use on the chains or tied off and on no chain
read -r spares used used_on_chains tied spare_on_chains < <(sed -n \
  's/^spare flops: \([0-9]*\), in use: \([0-9]*\), in use on chains: \([0-9]*\), tied off: \([0-9]*\), tied off on chains: \([0-9]*\)$/\1 \2 \3 \4 \5/p' \
  "$run/chains.log") || true
if [[ -z ${spares:-} ]]; then
  echo "FAIL no spare flop count in $run/chains.log"
  failed=$((failed + 1))
elif (( spare_on_chains == 0 && used_on_chains == used )); then
  echo "PASS $spares spare flops, $used in use and on the chains, $tied tied off and on no chain"
  passed=$((passed + 1))
else
  echo "FAIL $used_on_chains of $used spare flops in use lie on the chains, and $spare_on_chains tied off"
  failed=$((failed + 1))
fi
summary
(( failed == 0 ))
