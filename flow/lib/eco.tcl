source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set block [ord::get_db_block]

# PORT BUDGETS
# ECO_PORT_SDC names the SDC whose port budgets count from the mean clock arrival at the registers
# (at_mean_arrival). The database's SDC keeps the reference pin that the clock tree stage found. Read
# again here, on the routed parasitics, the SDC takes its reference from the present tree, as sign-off
# does on the final layout. The parasitics are read once more, because a load that the SDC sets is
# timed only from the next read.
if { [info exists ::env(ECO_PORT_SDC)] && $::env(ECO_PORT_SDC) ne "" } {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_PORT_SDC)
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
  utl::info FLW 998 "ECO: port budgets of $::env(ECO_PORT_SDC) on the routed parasitics."
}

report_worst_slack -max
report_worst_slack -min

# VT SWAPS
# ECO_SWAPS lists instances and the masters they take. A master of the same footprint in another Vt
# keeps every pin where it was, so the routing stays as it is.
if { [info exists ::env(ECO_SWAPS)] } {
  foreach {name master_name} $::env(ECO_SWAPS) {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 955 "ECO: cannot swap $name to $master_name."
    }
    if { [[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight] } {
      utl::error FLW 956 "ECO: $master_name has another footprint than [[$inst getMaster] getName]."
    }
    if { [$inst isDoNotTouch] } {
      utl::error FLW 959 "ECO: $name is marked do-not-touch and keeps [[$inst getMaster] getName]."
    }
    utl::info FLW 957 "ECO: $name from [[$inst getMaster] getName] to $master_name."
    $inst swapMaster $master
  }
}

# HOLD SWAPS
# ECO_HOLD_SWAPS=1 takes LVT cells on paths within ECO_HOLD_SWAP_MARGIN ps of a hold miss to RVT, while
# setup through them keeps ECO_HOLD_SWAP_GUARD ps (hold_swaps.tcl). The routing stays as it is.
if { [info exists ::env(ECO_HOLD_SWAPS)] && $::env(ECO_HOLD_SWAPS) } {
  source [file join [file dirname [info script]] hold_swaps.tcl]
  set hold_swapped [hold_swaps $::env(ECO_HOLD_SWAP_MARGIN) $::env(ECO_HOLD_SWAP_GUARD)]
  utl::info FLW 972 "ECO: [llength $hold_swapped] cells swapped for hold."
  report_worst_slack -max
  report_worst_slack -min
}

# SETUP SWAPS
# ECO_SETUP_SWAPS=1 takes RVT cells on paths within ECO_SETUP_SWAP_MARGIN ps of a setup miss to LVT,
# while hold through them keeps ECO_SETUP_SWAP_GUARD ps at every corner (setup_swaps.tcl). The routing
# stays as it is.
if { [info exists ::env(ECO_SETUP_SWAPS)] && $::env(ECO_SETUP_SWAPS) } {
  source [file join [file dirname [info script]] setup_swaps.tcl]
  set setup_swapped [setup_swaps $::env(ECO_SETUP_SWAP_MARGIN) $::env(ECO_SETUP_SWAP_GUARD)]
  utl::info FLW 987 "ECO: [llength $setup_swapped] cells swapped for setup."
  report_worst_slack -max
  report_worst_slack -min
}

# ECO_REPAIR=0 keeps the routing as it is and only renames nets (see NET NAMES).
if { [info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR) } {
  set repair 0
} else {
  set repair 1
}
# ECO_REPAIR_DESIGN=1 repairs slew, capacitance and fanout on the routed parasitics, at SLEW_MARGIN.
set repair_design [expr { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) }]
# ECO_REPAIR_HOLD=1 repairs hold alone on the routed parasitics, with buffers, at ECO_HOLD_MARGIN ps.
set repair_hold [expr { [info exists ::env(ECO_REPAIR_HOLD)] && $::env(ECO_REPAIR_HOLD) }]
# ECO_REPAIR_SETUP=1 repairs setup on the routed parasitics by sizing alone, at ECO_SETUP_MARGIN ps.
set repair_setup [expr { [info exists ::env(ECO_REPAIR_SETUP)] && $::env(ECO_REPAIR_SETUP) }]
# ECO_HOLD_PIN_BUFFER names a buffer that goes ahead of each endpoint pin still within ECO_HOLD_MARGIN
# ps of a hold miss whose setup keeps ECO_HOLD_SWAP_GUARD ps (hold_pins.tcl). With
# ECO_HOLD_PIN_ALONG_PATH=1 the buffer goes ahead of the input pin of the hold path with the most setup
# slack through it, and ECO_HOLD_PIN_BUFFER may list buffers of one footprint, fastest first, separated
# by commas: the first that brings the endpoint to the margin stays.
set hold_pins [expr { [info exists ::env(ECO_HOLD_PIN_BUFFER)] && $::env(ECO_HOLD_PIN_BUFFER) ne "" }]

# ROUTER LEFTOVERS
# ECO_DRC_REPORT names the detailed router's last report. Every signal net in it loses its wires and
# is routed again around the wires that stay.
set leftover_nets {}
if { [info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne "" } {
  set report [open $::env(ECO_DRC_REPORT)]
  set markers 0
  while { [gets $report line] >= 0 } {
    if { [regexp {^violation type:} $line] } {
      incr markers
    }
    if { [regexp {^\s*srcs:} $line] } {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if { $net eq "NULL" } {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if { $net eq "NULL" } {
          utl::error FLW 953 "ECO: net $name of the router's report is not in the database."
        }
        if { ![$net isSpecial] && [lsearch -exact $leftover_nets $net] < 0 } {
          lappend leftover_nets $net
        }
      }
    }
  }
  close $report
  utl::info FLW 954 "ECO: $markers router markers, [llength $leftover_nets] signal nets to route again."
}

if { $repair || $repair_design || $repair_hold || $repair_setup || $hold_pins || [llength $leftover_nets] } {
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
remove_fillers
global_route -start_incremental

if { $repair_design } {
  repair_design_helper
}
if { $repair_setup } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -verbose
}
# ECO_USEFUL_SKEW=1 delays the clock of registers still within ECO_SKEW_TARGET ps of a setup miss
# (useful_skew.tcl), and sizing then repairs the paths that they launch.
if { $repair_setup && [info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW) } {
  source [file join [file dirname [info script]] useful_skew.tcl]
  set skewed [useful_skew $::env(ECO_SKEW_TARGET) $::env(ECO_SKEW_HOLD_GUARD) $::env(ECO_SKEW_LAUNCH_GUARD) \
    $::env(ECO_SKEW_BUFFER)]
  utl::info FLW 977 "ECO: [llength $skewed] registers capture later."
  if { [llength $skewed] } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -verbose
  }
  report_worst_slack -max
  report_worst_slack -min
}
if { $repair_hold } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if { $repair } {
  repair_timing_helper -hold
  repair_timing_helper -setup
}
if { $hold_pins } {
  source [file join [file dirname [info script]] hold_pins.tcl]
  set along_path [expr { [info exists ::env(ECO_HOLD_PIN_ALONG_PATH)] && $::env(ECO_HOLD_PIN_ALONG_PATH) }]
  set buffered [hold_pin_buffers $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SWAP_GUARD) \
    [split $::env(ECO_HOLD_PIN_BUFFER) ,] $along_path]
  utl::info FLW 982 "ECO: [llength $buffered] endpoint pins buffered for hold."
  report_worst_slack -max
  report_worst_slack -min
}
if { $repair || $repair_design || $repair_hold || $repair_setup || $hold_pins } {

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
}

# ROUTE
# Nets on new or resized cells lose their old wires, because the router keeps a wire that no longer
# reaches a moved pin. Every other net keeps its wires. A pin that a new neighbour leaves without an
# access point stops the router with DRT-1231, and eco_run.sh then names it in ECO_REROUTE_PINS.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster] } {
    lappend changed $inst
  }
}
# A hold repair that buffers a net and then takes the buffer back leaves the net without wires and
# no cell changed, so every such signal net of two or more pins is routed again as well.
set changed_net_names {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set changed_net_names [[$iterm getNet] getName] 1
    }
  }
}
set bare 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed_net_names [$net getName]] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL" } {
    incr bare
  }
}
set rerouted $bare
if { [info exists ::env(ECO_REROUTE_PINS)] } {
  # Each entry is a glob pattern INSTANCE/PIN, so that names need no escapes on the way through make.
  foreach pattern $::env(ECO_REROUTE_PINS) {
    set pin_name [file tail $pattern]
    set inst_pattern [file dirname $pattern]
    set found 0
    # The database keeps a bracket of an instance name behind a backslash, which the pattern leaves out.
    foreach inst [$block getInsts] {
      if { ![string match $inst_pattern [string map {\\ {}} [$inst getName]]] } {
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
foreach net $leftover_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# A net that the repair split has lost its wires already, and needs routing as well.
set changed_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [dict exists $changed_nets [$net getName]] } {
      continue
    }
    dict set changed_nets [$net getName] 1
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 951 "ECO: [llength $changed] new or resized cells, $rerouted nets to route again, $bare of them without wires after the repair."
global_route -end_incremental
set route_args {}
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# CLOCK RULES
# Clock nets that keep their wires are routed without their rule, which they get back afterwards.
# With the rule, the router flags nearly every routed clock net as it reads the wires back, and passes
# 0 to 2 route only nets without wires, so these flags held until pass 3 rerouted 284 of the 286
# clock nets on top-route-9.
# The router writes every net again, and a net without a rule gets none on any path, so each kept
# path takes back the rule that it had. Paths that the router added keep the default rule.
source [file join [file dirname [info script]] wire_paths.tcl]
set ruled {}
set marked 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  set marks {}
  foreach path [wire_paths [$net getWire]] {
    lassign $path layer type path_rule steps
    dict set marks [list $layer $type $steps] $path_rule
    if { $path_rule eq "NULL" } {
      continue
    }
    # The router keeps the wire at the layer's width, which a rule of another width would change.
    if { [$path_rule getWidth] != [$layer getWidth] } {
      utl::error FLW 992 "ECO: the rule of [$net getName] on [$layer getName] has another width than the layer."
    }
    incr marked
  }
  lappend ruled $net $rule $marks
  $net setNonDefaultRule NULL
}
utl::info FLW 958 "ECO: [expr { [llength $ruled] / 3 }] routed clock nets route without their rule."

# With nothing to route again, the wires stay as they are.
if { $rerouted } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 {*}$route_args
}

set restored 0
set added 0
foreach {net rule marks} $ruled {
  $net setNonDefaultRule $rule
  if { [$net getWire] eq "NULL" } {
    continue
  }
  set paths {}
  foreach path [wire_paths [$net getWire]] {
    lassign $path layer type path_rule steps
    set key [list $layer $type $steps]
    if { ![dict exists $marks $key] } {
      incr added
    } elseif { [dict get $marks $key] ne "NULL" } {
      lset path 2 [dict get $marks $key]
      incr restored
    }
    lappend paths $path
  }
  write_wire_paths $net $paths
}
utl::info FLW 993 "ECO: $restored of $marked rule marks restored, $added new paths on kept clock nets."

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

# ROUTING REPORT
# The router's last report stands for the final wires. When nothing was routed again it is the base
# route's, and make stops on any marker in it (route_clean.sh).
if { ![info exists rerouted] || !$rerouted } {
  file copy -force $::env(ECO_BASE_DRC_REPORT) $::env(REPORTS_DIR)/eco_drc.rpt
}

source [file join [file dirname [info script]] unrouted.tcl]

# The final report and the GDS start from this database.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
