# STACK COLUMNS
# Every M9 strap drops a via stack to each M2 rail that it crosses, and the stacks of one strap stand in
# a column 0.37 um wide whose M3 pads lie 0.54 um apart. A pin under the column is reached only by a
# short M3 wire between two pads, and every fault that detailed routing left in top-route-5 and
# top-route-7 was such a wire, 14 nm from a VSS pad. Each column, with 0.1 um to spare on each side,
# is filled with fill cells after global placement, so that detailed placement, the tree and repair
# keep every other cell out of it. They are locked, because route.tcl releases firm cells. Placement
# blockages served neither placer: the global placer counted them across the whole die against each
# fence (GPL-0305), and the legalizer left cells on them (top-route-8, first tries).
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [ord::microns_to_dbu 0.1]

# FILL MASTERS
# The widest first, from the flow's fill cells.
set fills {}
foreach name $::env(STACK_FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if { $master ne "NULL" } {
    lappend fills [list [expr { [$master getWidth] / $site_width }] $master]
  }
}
set fills [lsort -integer -decreasing -index 0 $fills]
if { ![llength $fills] || [lindex $fills end 0] != 1 } {
  utl::error FLW 960 "Stack columns: no fill cell one site wide among STACK_FILL_CELLS."
}

# COLUMNS
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
        continue
      }
      if { [[[$box getBlockVia] getBottomLayer] getName] ne "M2" } {
        continue
      }
      set x0 [expr { [$core xMin] + (([$box xMin] - $margin - [$core xMin]) / $site_width) * $site_width }]
      set x1 [expr { [$core xMin] + (([$box xMax] + $margin - [$core xMin] + $site_width - 1) / $site_width) * $site_width }]
      dict set columns [list $x0 $x1] 1
    }
  }
}
if { [dict size $columns] == 0 } {
  utl::error FLW 961 "Stack columns: the grid has no M2 via stacks."
}

# FIXED CELLS BY ROW
# Taps and channel entries keep their sites, and the fill takes the free sites around them.
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set count 0
set sites 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set taken [expr { [dict exists $fixed $y] ? [dict get $fixed $y] : {} }]
  dict for {column -} $columns {
    lassign $column x0 x1
    set x0 [expr { max($x0, [$row_box xMin]) }]
    set x1 [expr { min($x1, [$row_box xMax]) }]
    set x $x0
    while { $x < $x1 } {
      # The next site that no fixed cell holds, and the free run from it.
      set end $x1
      set blocked 0
      foreach span $taken {
        lassign $span a b
        if { $a <= $x && $b > $x } {
          set x $b
          set blocked 1
          break
        }
        if { $a > $x && $a < $end } {
          set end $a
        }
      }
      if { $blocked } {
        continue
      }
      set free [expr { ($end - $x) / $site_width }]
      foreach fill $fills {
        lassign $fill width master
        while { $free >= $width } {
          set inst [odb::dbInst_create $block $master stack_fill_$count]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus LOCKED
          incr count
          incr sites $width
          incr x [expr { $width * $site_width }]
          set free [expr { $free - $width }]
        }
      }
      set x $end
    }
  }
}
utl::info FLW 962 [format "Stack columns: %d columns, %d fill cells on %d sites (%.0f um2)." \
  [dict size $columns] $count $sites [expr { $sites * [ord::dbu_to_microns $site_width] * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]] }]]
