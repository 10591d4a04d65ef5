set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [$site getHeight]
set width_step [expr { 8 * [$site getWidth] }]

# LANES
set lane_master [$db findMaster kano_lane]
if { $lane_master eq "NULL" } {
  utl::error FLW 930 "No kano_lane view is loaded."
}
set lane_count 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $lane_master } {
    incr lane_count
  }
}
if { $lane_count < 2 || $lane_count % 2 } {
  utl::error FLW 931 "Two equal rows need an even lane count, not $lane_count."
}
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]

# SIDES
# The merger, the skid stage, their reset register and the last stage of the coef_valid reset go east,
# the rest of the top west. Synthesis merges the first two stages of that reset with the core reset's, which feeds both
# regions from the west. A cell that synthesis named after no module goes with the registers, ports and
# lane pins that it drives when they all stand on one side. Ports count on their own edge (coef_* east,
# all others west), lane pins on the side that feeds them (out_credit from the east, the rest from the
# west). A cell that drives both sides, such as a buffer of the reset tree, stays with its driver, so
# that a net crosses the lanes once and not back and forth. floorplan.tcl fences the cells by this map.
proc side_of { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return [expr { [string match out_* [[$iterm getMTerm] getName]] ? "east" : "west" }]
  }
  set name [$inst getName]
  return [expr { [dict exists $::top_sides $name] ? [dict get $::top_sides $name] : "open" }]
}

proc port_side { bterm } {
  return [expr { [string match coef_* [$bterm getName]] ? "east" : "west" }]
}

# Sides of the loads or of the drivers of a cell: "west", "east", "both", "open" (some not known yet)
# or "" (none).
proc neighbour_side { inst loads } {
  set sides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($loads ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]) } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst && ($loads ? [$other isInputSignal] : [$other isOutputSignal]) } {
        lappend sides [side_of $other]
      }
    }
    foreach port [$net getBTerms] {
      lappend sides [port_side $port]
    }
  }
  set sides [lsort -unique $sides]
  if { "open" in $sides } {
    return open
  }
  if { [llength $sides] > 1 } {
    return both
  }
  return [lindex $sides 0]
}

set ::top_sides {}
set loose {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [string match u_merger.* $name] || [string match u_skid_stage.* $name] ||
       [string match u_reset_control.u_output_reset.stages*2* $name] ||
       [string match u_reset_control.merger_reset_n* $name] } {
    dict set ::top_sides $name east
  } elseif { [string match u_*.* $name] } {
    dict set ::top_sides $name west
  } else {
    lappend loose $inst
  }
}

# From the registers back through the logic that feeds only one side, then from the drivers forward.
foreach loads {1 0} {
  while { [llength $loose] } {
    set decided {}
    set undecided {}
    foreach inst $loose {
      set side [neighbour_side $inst $loads]
      if { $side in {west east} } {
        dict set decided [$inst getName] $side
      } else {
        lappend undecided $inst
      }
    }
    set ::top_sides [dict merge $::top_sides $decided]
    set loose $undecided
    if { ![dict size $decided] } {
      break
    }
  }
}
foreach inst $loose {
  dict set ::top_sides [$inst getName] west
}

# Flops count at the area of their SDFH twin, which replaces them in the floorplan step.
set areas {west 0.0 east 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [regsub {^DFFHQN} [$master getName] SDFH scan_name] } {
    set master [$db findMaster $scan_name]
  }
  set side [dict get $::top_sides [$inst getName]]
  dict set areas $side [expr { [dict get $areas $side] + double([$master getWidth]) * [$master getHeight] }]
}

# OUTLINE
# Channels are whole rows high and whole sites wide, at most CHANNEL_WIDTH. The core keeps four rows
# off the die edge, so that the outer rails keep their vias. Each region spans the core's height
# between the core edge and the halo of the lanes, and holds its cells at REGION_UTILIZATION.
set channel_limit [expr { round($::env(CHANNEL_WIDTH) * $micron) }]
set channel_height [expr { $channel_limit / $row_height * $row_height }]
set channel_width [expr { $channel_limit / [$site getWidth] * [$site getWidth] }]
set per_row [expr { $lane_count / 2 }]
set margin [expr { 4 * $row_height }]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $micron) }]

set height [expr { 2 * $lane_height + 3 * $channel_height }]
set utilization [expr { $::env(REGION_UTILIZATION) / 100.0 }]
foreach side {west east} {
  set inner [expr { [dict get $areas $side] / $utilization / ($height - 2 * $margin) }]
  set ${side}_width [expr { int(ceil(($inner + $margin + $halo) / $width_step)) * $width_step }]
}
set width [expr { $west_width + $per_row * $lane_width + ($per_row - 1) * $channel_width + $east_width }]

set ::env(DIE_AREA) [lmap value [list 0 0 $width $height] { ord::dbu_to_microns $value }]
set ::env(CORE_AREA) [lmap value [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]] {
  ord::dbu_to_microns $value
}]
set ::top_outline [dict create west_width $west_width channel_width $channel_width \
  channel_height $channel_height per_row $per_row]

utl::info FLW 932 [format \
  "Top outline: %d lanes of %.2f x %.2f um, west %.1f um2 in %.2f um, east %.1f um2 in %.2f um, die %.2f x %.2f um." \
  $lane_count [ord::dbu_to_microns $lane_width] [ord::dbu_to_microns $lane_height] \
  [expr { [dict get $areas west] / $micron / $micron }] [ord::dbu_to_microns $west_width] \
  [expr { [dict get $areas east] / $micron / $micron }] [ord::dbu_to_microns $east_width] \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
