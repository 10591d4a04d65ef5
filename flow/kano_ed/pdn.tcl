add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Signals keep M3 to M7, so the rails reach the vertical M9 straps through via stacks only. Each stack
# is at most four cuts wide, because a stack across the whole strap would close the vertical tracks of
# M3, M5 and M7 under it from top to bottom.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each stack's centre lies 1 nm past an M3 track and a multiple of 144 nm from the first one, so
# that the nearest free M3 and M5 tracks clear its pads by the layers' spacing. At a spacing of 0.4 um
# and an offset of 2.0 um, an M3 track stood 11 nm from the VSS pads, and the router left its last
# shorts and spacing faults on M3 beside them. The pattern and the rail end pairs below keep their
# places against the lanes, which move with the west region's width in steps of 0.432 um, three times
# 144 nm.
set block [ord::get_db_block]
set ::core_west [[$block getCoreArea] xMin]
set lane_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "kano_lane" && [$inst getOrient] eq "R0" } {
    lappend lane_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set lane_edges [lsort -integer -index 0 $lane_edges]
proc lane_edge_offset { edge distance } {
  return [format %.3f [expr { [ord::dbu_to_microns [expr { $edge - $::core_west }]] + $distance }]]
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.416 -pitch 10.8 \
  -offset [expr { fmod([lane_edge_offset [lindex $lane_edges 0 0] -18.998], 10.8) }]

# RAIL END STRAPS
# The pattern leaves rail ends up to 9.3 um past their last stack at the regions' inner edges and in the
# lane channels, and a clock driver on such an end drops too far. Narrow pairs add stacks there, on
# the same 144 nm step, 0.64 um apart (M9 asks 0.5 um beside a strap wider than 0.5 um). pdngen cuts a
# 0.8 um strap that comes within 1.5 um of a strap of another command, so the east edge takes a pair
# of 0.48 um straps. A whole VSS strap between lanes 0 and 1 also keeps pdngen from adding a channel
# strap of its own there, which stood off the step. Each pair stands at a fixed distance from a lane
# edge of the north row, as the pattern does.
set offsets [list [lane_edge_offset [lindex $lane_edges 0 0] -2.438] \
  [lane_edge_offset [lindex $lane_edges 0 1] 6.922] [lane_edge_offset [lindex $lane_edges 1 1] 1.846]]
foreach offset $offsets {
  add_pdn_stripe -grid top -layer M9 -width 0.8 -spacing 0.64 -pitch 400 -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid top -layer M9 -width 0.48 -spacing 0.384 -pitch 400 \
  -offset [lane_edge_offset [lindex $lane_edges end 1] 0.802] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
# Cut arrays at the stock pitch break the V6 and V8 spacing of the deck, here and over the lanes.
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# LANE GRID
# The lanes bring their supply up on horizontal M6 pins, in VDD and VSS pairs 0.1 um apart. Via stacks
# drop from the M9 straps to every pin that they cross. M8 straps tie the M9 straps together, but only
# over the lanes, because over a row of cells an M8 strap would cut the via stacks of the rails of the
# other net beneath it. Over a lane each M8 strap lies in the middle of a gap between two pairs, in both
# orientations. Near a pair, an M8 strap of one net blocks the stacks to the other net's pin, which left
# the south row with no VDD stack.
proc pin_rows { master net_name } {
  set rows {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "M6" } {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $rows]
}

set lane_master [[ord::get_db] findMaster kano_lane]
set lane_height [$lane_master getHeight]
set vdd_rows [pin_rows $lane_master VDD]
set vss_rows [pin_rows $lane_master VSS]
set pair_pitch [expr { [lindex $vdd_rows 1 0] - [lindex $vdd_rows 0 0] }]
set pair_bottom [expr { min([lindex $vdd_rows 0 0], [lindex $vss_rows 0 0]) }]
set pair_top [expr { max([lindex $vdd_rows 0 1], [lindex $vss_rows 0 1]) }]
set gap_centre [expr { ($pair_top + $pair_bottom + $pair_pitch) / 2.0 }]

set strap_width 1.6
set strap_pitch [expr { 2 * [ord::dbu_to_microns $pair_pitch] }]
set strap_spacing [expr { [ord::dbu_to_microns $pair_pitch] - $strap_width }]

foreach orientation {R0 MX} {
  set centre [expr { $orientation eq "R0" ? $gap_centre : $lane_height - $gap_centre }]
  # In a macro grid the offset gives the first strap's centre line, from the lane's lower edge.
  set offset [expr { fmod([ord::dbu_to_microns [expr { round($centre) }]], $strap_pitch) }]

  set grid lanes_$orientation
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells kano_lane -orient $orientation \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $grid -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $offset
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  # A stack as wide as the strap leaves M7 pads of 1.54 um, and the deck allows 0.64 um of M7 across its
  # direction (M7.W.2). Four cuts make a pad of 0.63 um.
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
}
