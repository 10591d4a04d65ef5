source [file join [file dirname [info script]] .. lib spares.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]

# LANES AND CHANNELS
set lanes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set row_west [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set north [lsort -integer -index 1 [lmap lane $lanes {
  expr { [[$lane getBBox] yMin] > $middle ? [list $lane [[$lane getBBox] xMin]] : [continue] }
}]]
set south [lmap lane $lanes { expr { [[$lane getBBox] yMin] < $middle ? $lane : [continue] } }]
set north_bottom [tcl::mathfunc::min {*}[lmap entry $north { [[lindex $entry 0] getBBox] yMin }]]
set north_top [tcl::mathfunc::max {*}[lmap entry $north { [[lindex $entry 0] getBBox] yMax }]]
set south_bottom [tcl::mathfunc::min {*}[lmap lane $south { [$lane getBBox] yMin }]]
set south_top [tcl::mathfunc::max {*}[lmap lane $south { [$lane getBBox] yMax }]]

# STACK COLUMNS
# No cell may stand under a via stack of the M9 straps (stacks.tcl), so the columns and 0.1 um on each
# side are kept free of spares.
set margin [ord::microns_to_dbu 0.1]
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M2" } {
        dict set columns [list [expr { [$box xMin] - $margin }] [expr { [$box xMax] + $margin }]] 1
      }
    }
  }
}
if { ![dict size $columns] } {
  utl::error FLW 994 "Spares: the grid has no M2 via stacks."
}
set free [spare_rows $block [dict keys $columns]]

set record [open $::env(RESULTS_DIR)/spares.txt w]
puts $record "units [$block getDbUnitsPerMicron]"
set centres {}

# REGIONS
# An even grid of clusters over each region's rows.
lassign $::env(SPARE_REGION_GRID) grid_columns grid_rows
set regions [list \
  west [list [$core xMin] [$core yMin] [expr { $row_west - $halo }] [$core yMax]] \
  east [list [expr { $row_east + $halo }] [$core yMin] [$core xMax] [$core yMax]]]
dict for {side box} $regions {
  lassign $box x0 y0 x1 y1
  set index 0
  for { set row 0 } { $row < $grid_rows } { incr row } {
    for { set column 0 } { $column < $grid_columns } { incr column } {
      set x [expr { $x0 + (2 * $column + 1) * ($x1 - $x0) / (2 * $grid_columns) }]
      set y [expr { $y0 + (2 * $row + 1) * ($y1 - $y0) / (2 * $grid_rows) }]
      lappend centres [spare_cluster $block free spare_${side}_$index $x $y $::env(SPARE_CELLS) \
        $::env(SPARE_TIE_CELL) $record]
      incr index
    }
  }
}
set region_centres $centres

# CROSSINGS
# One cluster where each channel between two lanes of a row crosses the spine or an outer channel.
set channels [list \
  south [expr { ([$core yMin] + $south_bottom) / 2 }] \
  spine [expr { ($south_top + $north_bottom) / 2 }] \
  north [expr { ($north_top + [$core yMax]) / 2 }]]
foreach west_lane [lrange $north 0 end-1] east_lane [lrange $north 1 end] {
  set x [expr { ([[[lindex $west_lane 0] getBBox] xMax] + [[[lindex $east_lane 0] getBBox] xMin]) / 2 }]
  set index [lsearch -exact $north $west_lane]
  foreach {channel y} $channels {
    lappend centres [spare_cluster $block free spare_${channel}_$index $x $y $::env(SPARE_CELLS) \
      $::env(SPARE_TIE_CELL) $record]
  }
}
close $record

set cells [spare_lock $block]

# REGION UTILIZATION
# The regions keep the widths that their own cells give at REGION_UTILIZATION, and the spares come on
# top of that.
dict for {side box} $regions {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [[$block findGroup ${side}_group] getInsts] {
    set area [expr { $area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
  }
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if { [string match spare_${side}_* [$inst getName]] } {
      set spare_area [expr { $spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
    }
  }
  set region_area [expr { double($x1 - $x0) * ($y1 - $y0) }]
  utl::info FLW 997 [format "Spares: %s region %.1f%% with %.1f um2 of spares, %.1f%% without." $side \
    [expr { 100 * ($area + $spare_area) / $region_area }] [expr { $spare_area / [$block getDbUnitsPerMicron] ** 2 }] \
    [expr { 100 * $area / $region_area }]]
}

set reach [spare_reach $block $region_centres [dict values $regions]]
utl::info FLW 995 [format "Spares: %d cells in %d clusters, every region row within %.1f um of a region cluster centre." \
  $cells [llength $centres] $reach]
if { $reach > $::env(SPARE_REACH) } {
  utl::error FLW 996 "Spares: the grid leaves region rows $reach um from a cluster, over SPARE_REACH."
}
