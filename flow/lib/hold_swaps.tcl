# HOLD BY VT SWAPS
# Takes LVT cells on hold-violating paths to their RVT twins, which have the same footprint, so the
# routing stays as it is. A cell is swapped only while the worst setup slack through it keeps
# HOLD_SWAP_SETUP_GUARD ps. Paths within HOLD_SWAP_MARGIN ps of a hold miss count as missing, because
# the flow's session reads hold up to 2.2 ps better than sign-off (top-route-7, coef_ready).
# Defines hold_swaps, which returns the names of the swapped cells.
proc hold_swaps { margin guard } {
  set block [ord::get_db_block]
  set swapped {}
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  for { set round 1 } { $round <= 30 } { incr round } {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack]
    if { ![llength $ends] } {
      break
    }
    # Slack queries can update the timing graph, which frees the path ends, so every path's pins are
    # read first.
    # A path lists its pins from the endpoint back, through the launching register's clock pin into
    # the clock tree, whose cells are left alone.
    set path_pins {}
    foreach end $ends {
      set pins [[$end path] pins]
      if { [lindex $pins 0] ne [[$end vertex] pin] } {
        utl::error FLW 971 "Hold swap: a path does not start at its endpoint."
      }
      lappend path_pins $pins
    }
    set round_swaps {}
    foreach pins $path_pins {
      # The candidate with the most setup slack on this path.
      set best ""
      set best_slack $guard
      foreach pin $pins {
        if { [dict exists $clock_pins [get_full_name $pin]] } {
          break
        }
        set sta_inst [$pin instance]
        if { $sta_inst eq "NULL" || [get_property $pin direction] ne "output" } {
          continue
        }
        set inst [$block findInst [get_full_name $sta_inst]]
        if { $inst eq "NULL" || [$inst isDoNotTouch] } {
          continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if { [$master isBlock] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base] } {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] } {
          continue
        }
        set slack [get_property $pin slack_max]
        if { $slack > $best_slack } {
          set best [list $inst $twin]
          set best_slack $slack
        }
      }
      if { $best ne "" && ![dict exists $round_swaps [lindex $best 0]] } {
        dict set round_swaps [lindex $best 0] [list [lindex $best 1] $best_slack]
      }
    }
    # The paths refer to the netlist, so the cells are swapped after the last path is read.
    if { ![dict size $round_swaps] } {
      break
    }
    dict for {inst swap} $round_swaps {
      lassign $swap twin slack
      utl::info FLW 970 [format "Hold swap: %s from %s to %s, setup slack through it %.1f ps." \
        [$inst getName] [[$inst getMaster] getName] [$twin getName] $slack]
      replace_cell [$inst getName] [$twin getName]
      lappend swapped [$inst getName]
    }
  }
  return $swapped
}
