# USEFUL SKEW
# A register that misses setup by a few picoseconds while its own launches keep slack gets a buffer ahead
# of its clock pin, so that it captures later. The buffer goes in only while hold at the register keeps
# hold_guard ps at every corner and every path that it launches keeps launch_guard ps of setup, both
# read before the buffer is added. After routing, top-route-10 missed setup by 2.7 ps from coef_ready
# to the skid stage's read pointer copies, whose hold kept 28 ps at FF and whose paths to coef_data
# kept 14 ps. Defines useful_skew, which returns the names of the registers that were delayed.
proc useful_skew { target hold_guard launch_guard buffer_cell } {
  set block [ord::get_db_block]
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }

  # Every candidate's pins are read first, since slack queries free the path ends.
  set candidates {}
  foreach end [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 -endpoint_path_count 1] {
    set pin [$end pin]
    set sta_inst [$pin instance]
    if { $sta_inst eq "NULL" || ![dict exists $clock_pins [get_full_name $sta_inst]] } {
      continue
    }
    lappend candidates [list [get_full_name $sta_inst] $pin [dict get $clock_pins [get_full_name $sta_inst]]]
  }

  set delayed {}
  set count 0
  foreach candidate $candidates {
    lassign $candidate name data_pin clock_pin
    # Database names escape brackets.
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if { $inst eq "NULL" } {
      utl::error FLW 974 "Skew: register $name is not in the database."
    }
    if { [$inst isDoNotTouch] } {
      continue
    }
    set setup [get_property $data_pin slack_max]
    set hold [get_property $data_pin slack_min]
    set launch {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend launch [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      }
    }
    set launch [tcl::mathfunc::min {*}$launch]
    if { $hold < $hold_guard || $launch < $launch_guard } {
      utl::info FLW 975 [format "Skew: %s left, setup %.1f ps, hold %.1f ps, launches %.1f ps." $name $setup $hold $launch]
      continue
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $clock_pin] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name skew_$count -net_name skew_${count}_net
    # insert_buffer appends a number to the net name, so the net is found from the pin.
    [[$inst findITerm [file tail [get_full_name $clock_pin]]] getNet] setSigType CLOCK
    utl::info FLW 976 [format "Skew: %s delayed, setup %.1f ps, hold %.1f ps, launches %.1f ps." $name $setup $hold $launch]
    lappend delayed $name
    incr count
  }
  return $delayed
}
