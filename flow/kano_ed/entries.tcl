set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]

# CHANNEL BANDS
# Spine entries stand west of the spine, outer entries east of their outer channel, each in columns
# that grow away from the lanes.
set lanes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set row_west [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set south_top [tcl::mathfunc::max {*}[lmap lane $lanes { expr { [[$lane getBBox] yMax] < $middle ? [[$lane getBBox] yMax] : [$die yMin] } }]]
set south_bottom [tcl::mathfunc::min {*}[lmap lane $lanes { expr { [[$lane getBBox] yMax] < $middle ? [[$lane getBBox] yMin] : [$die yMax] } }]]
set north_bottom [tcl::mathfunc::min {*}[lmap lane $lanes { expr { [[$lane getBBox] yMin] > $middle ? [[$lane getBBox] yMin] : [$die yMax] } }]]
set north_top [tcl::mathfunc::max {*}[lmap lane $lanes { expr { [[$lane getBBox] yMin] > $middle ? [[$lane getBBox] yMax] : [$die yMin] } }]]

set entries {spine {} north {} south {}}
foreach inst [$block getInsts] {
  if { [regexp {^(spine|north|south)_entry_} [$inst getName] -> band] } {
    dict lappend entries $band $inst
  }
}
set step [expr { [[[lindex [dict get $entries spine] 0] getMaster] getWidth] + $site_width }]

set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock] } {
    lappend taken [$inst getBBox]
  }
}

# PLACEMENT
# The buffers stay where they are from here on, and the rows around them are already cut.
foreach {band first direction bottom top} [list \
  spine [expr { $row_west - $halo - $step }] -1 $south_top $north_bottom \
  north [expr { $row_east + $halo }] 1 $north_top [$core yMax] \
  south [expr { $row_east + $halo }] 1 [$core yMin] $south_bottom] {
  set first [expr { [$core xMin] + ($first - [$core xMin]) / $site_width * $site_width }]
  set first_row [expr { [$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row_height)) * $row_height }]
  set buffers [dict get $entries $band]
  set column 0
  while { [llength $buffers] } {
    set x [expr { $first + $direction * $column * $step }]
    for { set y $first_row } { $y + $row_height <= $top && [llength $buffers] } { incr y $row_height } {
      set free 1
      foreach box $taken {
        if { [$box xMax] > $x && [$box xMin] < $x + $step && [$box yMax] > $y && [$box yMin] < $y + $row_height } {
          set free 0
          break
        }
      }
      if { $free } {
        set buffer [lindex $buffers 0]
        set buffers [lrange $buffers 1 end]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
      }
    }
    incr column
  }
}
utl::info FLW 938 "Channel entries: [llength [concat {*}[dict values $entries]]] buffers fixed."
