# ==============================================================================
# mix.tcl  -  cells of one spare group
# ==============================================================================

# kind   cell                   count
set ::spare_mix {
  flop   sg13g2_sdfrbpq_1       1
  mux    sg13g2_mux2_1          2
  andor  sg13g2_a21o_1          2
  or     sg13g2_or4_1           1
  and    sg13g2_and2_1          2
  inv    sg13g2_inv_2           2
  buf    sg13g2_buf_4           1
  delay  sg13g2_dlygate4sd3_1   1
}

set ::spare_prefix spare_
set ::spare_tie    sg13g2_tielo

# Liberty's fanout limit, which also binds a tie cell
set ::spare_tie_fanout 8

# Lattice of group places: rows every pitch, a group every two pitches in a
# row, alternate rows offset by one pitch. A group is added wherever a
# standard cell is still farther than the cover from every group's centre,
# which leaves the rest of the reach to the legalizer.
set ::spare_pitch_um 185
set ::spare_cover_um 190
set ::spare_reach_um 200
