# ==============================================================================
# netlist.sh  -  netlist of the newest flow database
# ==============================================================================

# Sourced by the simulation scripts. netlist_of_record FOLDER writes the
# netlist of the newest stage database into FOLDER, unless it is already there
# and newer, and prints its path.
netlist_of_record() {
  local folder=$1
  local results=build/flow/results/ihp-sg13g2/flinders_cov/base
  local candidates=()
  local stage
  for stage in ../eco/6_final 6_final 5_route 4_cts 3_place; do
    [[ -f $results/$stage.odb ]] && candidates+=("$results/$stage.odb")
  done
  if (( ${#candidates[@]} == 0 )); then
    echo "no database among eco/6_final, 6_final, 5_route, 4_cts, 3_place in $results" >&2
    return 1
  fi

  local odb
  odb=$(ls -t "${candidates[@]}" | head -n 1)
  local netlist=$folder/$(basename "$odb" .odb).v
  mkdir -p "$folder"
  if [[ ! $netlist -nt $odb ]]; then
    NETLIST_ODB=$odb NETLIST_FILE=$netlist.tmp \
      openroad -threads 4 -no_splash -exit scripts/write_netlist.tcl > "$folder/write_netlist.log" 2>&1 || {
        echo "write_verilog failed on $odb, see $folder/write_netlist.log" >&2
        return 1
      }
    mv "$netlist.tmp" "$netlist"
  fi
  echo "$netlist"
}

# Kit models for a netlist: cells with a clock-to-output delay on every Q,
# the UDPs and the SRAM masters that it instantiates. Icarus evaluates the
# zero-delay clock tree and the flops in one time step, so without the delay
# a flop behind a longer clock path can take its neighbour's new value.
kit_models() {
  local netlist=$1 folder=$2
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  sed 's/^\(\s*\)buf (Q, /\1buf #(0.1) (Q, /' "$cells/sg13g2_stdcell.v" > "$folder/sg13g2_stdcell_qdelay.v"
  if ! grep -q 'buf #(0.1) (Q, int_fwire_IQ)' "$folder/sg13g2_stdcell_qdelay.v"; then
    echo "no flop output found to delay in $cells/sg13g2_stdcell.v" >&2
    return 1
  fi
  echo "$folder/sg13g2_stdcell_qdelay.v"
  echo "$cells/sg13g2_udp.v"
  local master
  for master in $(grep -oE '^ *RM_IHPSG13_\w+' "$netlist" | sort -u); do
    echo "$srams/$master.v"
  done
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}
