# Clock arrival at the top's registers by region and by clock gating, at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if { [string match 5_* $stage] || [string match 6_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set lanes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set row_west [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]

# The first clock gate above a register, or the clock port's net when none
proc gate_above { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" && ![llength [$net getBTerms]] } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return gated
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return direct
}

# ARRIVALS
set groups {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set key lane_pins
  } else {
    set x [lindex [$inst getLocation] 0]
    set region [expr { $x < $row_west ? "west" : $x > $row_east ? "east" : "channel" }]
    set kind [expr { [string match ICG* [$master getName]] ? "gate" : [gate_above $inst] }]
    set key ${region}_$kind
  }
  dict lappend groups $key [get_property $pin arrival_max_rise]
}

puts [format "%-16s %6s %9s %9s %9s" group count min mean max]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "%-16s %6d %9.1f %9.1f %9.1f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::max {*}$values]]
}
