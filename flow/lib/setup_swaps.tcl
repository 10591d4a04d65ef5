# SETUP BY VT SWAPS
# Takes RVT cells on setup-violating paths to their LVT twins, which have the same footprint, so the
# routing stays as it is. A cell is swapped only while the worst hold slack through it, at every
# corner, keeps SETUP_SWAP_HOLD_GUARD ps. Paths within SETUP_SWAP_MARGIN ps of a setup miss count as
# missing. Defines setup_swaps, which returns the names of the swapped cells.
proc setup_swaps { margin guard } {
  set block [ord::get_db_block]
  set swapped {}
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  for { set round 1 } { $round <= 30 } { incr round } {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack]
    if { ![llength $ends] } {
      break
    }
    # Slack queries can update the timing graph, which frees the path ends, so every path's pins are
    # read first.
    set path_pins {}
    foreach end $ends {
      set pins [[$end path] pins]
      if { [lindex $pins 0] ne [[$end vertex] pin] } {
        utl::error FLW 985 "Setup swap: a path does not start at its endpoint."
      }
      lappend path_pins $pins
    }
    set round_swaps {}
    foreach pins $path_pins {
      # The candidate with the most hold slack on this path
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
        if { $inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $round_swaps $inst] } {
          continue
        }
        set master [$inst getMaster]
        if { [$master isBlock] || ![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base] } {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] } {
          continue
        }
        set slack [get_property $pin slack_min]
        if { $slack > $best_slack } {
          set best [list $inst $twin]
          set best_slack $slack
        }
      }
      if { $best ne "" } {
        dict set round_swaps [lindex $best 0] [list [lindex $best 1] $best_slack]
      }
    }
    # The paths refer to the netlist, so the cells are swapped after the last path is read.
    if { ![dict size $round_swaps] } {
      break
    }
    dict for {inst swap} $round_swaps {
      lassign $swap twin slack
      utl::info FLW 986 [format "Setup swap: %s from %s to %s, hold slack through it %.1f ps." \
        [$inst getName] [[$inst getMaster] getName] [$twin getName] $slack]
      replace_cell [$inst getName] [$twin getName]
      lappend swapped [$inst getName]
    }
  }
  return $swapped
}
