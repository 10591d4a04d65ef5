source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min

# ECO_REPAIR=0 keeps the routing as it is and only renames nets (see NET NAMES).
if { [info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR) } {
  set repair 0
} else {
  set repair 1
}

if { $repair } {
# REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
remove_fillers
global_route -start_incremental
repair_timing_helper -hold
repair_timing_helper -setup

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE
# Nets on new or resized cells lose their old wires, because the router keeps a wire that no longer
# reaches a moved pin. So do the nets of every cell within eight rows of them: a new neighbour can take
# the only access point of a pin whose old wire stays, and the router then stops with DRT-1231.
# ECO_REROUTE_PINS names further pins whose nets are routed again, for such a stop.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster] } {
    lappend changed $inst
  }
}
set reach [ord::microns_to_dbu 2.16]
set boxes [lmap inst $changed {
  set box [$inst getBBox]
  list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]
}]
set touched $changed
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
      lappend touched $inst
      break
    }
  }
}
set rerouted 0
if { [info exists ::env(ECO_REROUTE_PINS)] } {
  # Each entry is a glob pattern INSTANCE/PIN, so that names need no escapes on the way through make.
  foreach pattern $::env(ECO_REROUTE_PINS) {
    set pin_name [file tail $pattern]
    set inst_pattern [file dirname $pattern]
    set found 0
    foreach inst [$block getInsts] {
      if { ![string match $inst_pattern [$inst getName]] } {
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
      incr found
    }
    if { !$found } {
      utl::error FLW 952 "ECO: no instance matches $inst_pattern."
    }
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
utl::info FLW 951 "ECO: [llength $changed] new or resized cells, $rerouted nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
}

# NET NAMES
# A net that has the name of an instance makes the written netlist unreadable. The clock branches of
# both levels were built with such names before the flow named their nets apart.
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    utl::info FLW 950 "ECO: net $name renamed ${name}_net."
  }
}

# The final report and the GDS start from this database.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
