source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib pin_order.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
dict with ::top_outline {}

# LANES
# The first half of the lanes forms the north row (R0) and the second half the south row (MX), each
# from west to east, so that both rows face the spine with their in_* pins and the outer channels with
# their out_* pins.
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "kano_lane" && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index] } {
    lappend lanes [list $index $inst]
  }
}
set lanes [lmap lane [lsort -integer -index 0 $lanes] { lindex $lane 1 }]
set north [lrange $lanes 0 [expr { $per_row - 1 }]]
set south [lrange $lanes $per_row end]

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set row_west [expr { [$die xMin] + $west_width }]
set row_east [expr { $row_west + $per_row * $lane_width + ($per_row - 1) * $channel_width }]
set south_y [expr { [$die yMin] + $channel_height }]
set north_y [expr { $south_y + $lane_height + $channel_height }]

foreach row [list $north $south] y [list $north_y $south_y] orientation {R0 MX} {
  set x $row_west
  foreach lane $row {
    place_macro -macro_name [$lane getName] -orientation $orientation \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr x [expr { $lane_width + $channel_width }]
  }
}

# PINS
# From the top's pin order file: ingress, test and status ports on the west edge beside the FIFO, the
# coefficient bus on the east edge with each lane's slice on the half that its row faces, and core_clk
# at the middle of the north edge, above the trunk.
place_pin_order $::env(PIN_ORDER_FILE)

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 933 "Port [$bterm getName] has no place on the top edge."
  }
}

# SCAN FLOPS
# The flops become their scan twins here, before they are put into regions, because the swap builds
# every flop again. The synchronizers clear asynchronously, have no scan twin and stay as they are.
scan_swap_flops scan_en {}

# REGIONS
# Every cell of the top is fenced into the region that outline.tcl chose for it, so that the channels are
# left to the repeaters that repair adds later. The fences stop at the halo of the lanes.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set groups {}
foreach side {west east} x0 [list [$core xMin] [expr { $row_east + $halo }]] x1 [list [expr { $row_west - $halo }] [$core xMax]] {
  set region [odb::dbRegion_create $block ${side}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  dict set groups $side [odb::dbGroup_create $region ${side}_group]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $::top_sides $name] } {
    [dict get $groups [dict get $::top_sides $name]] addInst $inst
  }
}
foreach side {west east} {
  utl::info FLW 936 "Region $side: [llength [[dict get $groups $side] getInsts]] cells."
}

# CHANNEL ENTRIES
# Repair buffers a long net along a straight line between its ends, which would cross the lanes where
# only M7 is free. Each net between a lane and a region therefore gets a buffer where its channel meets
# the region: spine nets at the west end of the spine, outer nets at the east end of their outer channel.
# The long part of the net then runs straight along the channel. entries.tcl places and fixes these
# buffers after the tap cells, because rows that hold placed cells are not cut around the lanes.
proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set entries {}
foreach lane $lanes {
  set box [$lane getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set in_north_row [expr { [lsearch $north $lane] >= 0 }]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$block findBTerm core_clk] in [$net getBTerms] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { ($y < $middle) == $in_north_row } {
      set band spine
    } else {
      set band [expr { $in_north_row ? "north" : "south" }]
    }
    dict set entries $net band $band
    dict lappend entries $net pins $iterm
  }
}

set count {spine 0 north 0 south 0}
dict for {net entry} $entries {
  set band [dict get $entry band]
  set pins [dict get $entry pins]
  set name ${band}_entry_[dict get $count $band]
  dict incr count $band
  if { [[lindex $pins 0] isOutputSignal] } {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [sta::find_net [$net getName]] \
      -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap pin $pins { sta_pin $pin }] \
      -buffer_name $name -net_name ${name}_net
  }
}
utl::info FLW 937 "Channel entries: [dict get $count spine] at the spine, [dict get $count north] north, [dict get $count south] south."
