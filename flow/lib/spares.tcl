# SPARE CELLS
# Clusters of spare cells for metal-only ECOs, placed after the power grid so that they count in the
# starting utilization. Every name starts with spare_, every input sits on the cluster's tie net, and
# the outputs stay open. Defines spare_rows, spare_cluster, spare_lock and spare_reach.

# Free sites of every row, around the cells placed so far and the spans in blocked (x0 x1 in DBU).
# Each row is {y0 y1 orient x0 site_width free_spans}.
proc spare_rows { block blocked } {
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans $blocked
    if { [dict exists $taken [$box yMin]] } {
      lappend spans {*}[dict get $taken [$box yMin]]
    }
    set free {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if { $a > $x && $x < [$box xMax] } {
        lappend free [list $x [expr { min($a, [$box xMax]) }]]
      }
      set x [expr { max($x, $b) }]
    }
    if { $x < [$box xMax] } {
      lappend free [list $x [$box xMax]]
    }
    lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [[$row getSite] getWidth] $free]
  }
  return $rows
}

# One cluster around an anchor. The tie cell takes the free site nearest to the anchor, and the other
# cells, the widest first, the free sites nearest to the tie cell, so that an anchor on a macro gives one
# cluster beside it and not two. The record gets a line for the cluster and one for each of its cells.
proc spare_cluster { block rows_name name anchor_x anchor_y cells tie_master record } {
  upvar $rows_name rows
  set db [ord::get_db]

  # Masters, widest first
  set masters {}
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 965 "Spares: no master $master_name."
    }
    for { set i 0 } { $i < $count } { incr i } {
      lappend masters [list [$master getWidth] $master]
    }
  }
  set masters [lsort -integer -decreasing -index 0 $masters]
  set masters [linsert [lmap entry $masters { lindex $entry 1 }] 0 [$db findMaster $tie_master]]

  set low [odb::dbNet_create $block ${name}_low]
  set numbers {}
  set placed {}
  foreach master $masters {
    # Nearest free sites
    set width [$master getWidth]
    set best ""
    set best_cost 1e18
    set index 0
    foreach row $rows {
      lassign $row y0 y1 orient x0 site free
      set dy [expr { abs(($y0 + $y1) / 2 - $anchor_y) }]
      if { $dy < $best_cost } {
        foreach span $free {
          lassign $span a b
          set first [expr { $x0 + ($a - $x0 + $site - 1) / $site * $site }]
          set last [expr { $x0 + ($b - $width - $x0) / $site * $site }]
          if { $last < $first } {
            continue
          }
          set x [expr { $x0 + round(double($anchor_x - $width / 2 - $x0) / $site) * $site }]
          set x [expr { min(max($x, $first), $last) }]
          set cost [expr { abs($x + $width / 2 - $anchor_x) + $dy }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $index $x]
          }
        }
      }
      incr index
    }
    if { $best eq "" } {
      utl::error FLW 966 "Spares: no free sites for [$master getName] in $name."
    }

    # Take the sites
    lassign $best index x
    lassign [lindex $rows $index] y0 y1 orient x0 site free
    set spans {}
    foreach span $free {
      lassign $span a b
      if { $x >= $a && $x + $width <= $b } {
        if { $x > $a } {
          lappend spans [list $a $x]
        }
        if { $x + $width < $b } {
          lappend spans [list [expr { $x + $width }] $b]
        }
      } else {
        lappend spans $span
      }
    }
    lset rows $index 5 $spans

    # Cell and its connections
    regexp {^([A-Z0-9]+?)x} [$master getName] -> kind
    set kind [string tolower $kind]
    dict incr numbers $kind
    set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr { [dict get $numbers $kind] - 1 }]]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus LOCKED
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        $iterm connect $low
        lappend inputs [[$iterm getMTerm] getName]
      } elseif { [$master getName] eq $tie_master } {
        $iterm connect $low
        lappend outputs [[$iterm getMTerm] getName]
      } else {
        lappend outputs [[$iterm getMTerm] getName]
      }
    }
    lappend placed [list $inst $inputs $outputs]
    if { [llength $placed] == 1 } {
      set anchor_x [expr { $x + $width / 2 }]
      set anchor_y [expr { ($y0 + $y1) / 2 }]
    }
  }

  # RECORD
  set xs {}
  set ys {}
  foreach entry $placed {
    set box [[lindex $entry 0] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  puts $record [format "cluster %s %d %d" $name $centre_x $centre_y]
  foreach entry $placed {
    lassign $entry inst inputs outputs
    lassign [$inst getLocation] x y
    puts $record [format "%s %s %s %s %d %d %s %s %s" \
      [expr { [[$inst getMaster] getName] eq $tie_master ? "tie" : "cell" }] $name [$inst getName] \
      [[$inst getMaster] getName] $x $y [$inst getOrient] [join [expr { [llength $inputs] ? $inputs : "-" }] ,] \
      [join $outputs ,]]
  }
  return [list $centre_x $centre_y]
}

# Supply pins first, because global_connect skips a do-not-touch cell. The mark then keeps repair,
# buffer removal and the swap scripts off the spares, and the lock keeps detailed placement, the
# tree and filler insertion off them.
proc spare_lock { block } {
  global_connect
  set cells 0
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setDoNotTouch 1
      incr cells
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_* [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
  return $cells
}

# Longest distance from a point of the rows inside one of the boxes (x0 y0 x1 y1 in DBU) to the
# nearest cluster centre, in um. Rows are sampled every micron along their middle.
proc spare_reach { block centres boxes } {
  set step [$block getDbUnitsPerMicron]
  set reach 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr { ([$row_box yMin] + [$row_box yMax]) / 2 }]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $y < $y0 || $y > $y1 } {
        continue
      }
      set west [expr { max($x0, [$row_box xMin]) }]
      set east [expr { min($x1, [$row_box xMax]) }]
      if { $west > $east } {
        continue
      }
      set points [list $east]
      for { set x $west } { $x < $east } { incr x $step } {
        lappend points $x
      }
      foreach x $points {
        set nearest 1e18
        foreach centre $centres {
          lassign $centre cx cy
          set nearest [expr { min($nearest, hypot($x - $cx, $y - $cy)) }]
        }
        set reach [expr { max($reach, $nearest) }]
      }
    }
  }
  return [expr { $reach / $step }]
}
