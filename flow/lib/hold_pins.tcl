# HOLD BY PIN BUFFERS
# Puts one buffer ahead of one pin of each endpoint's hold path that still misses hold by HOLD_PIN_MARGIN
# ps, while the setup slack through that pin keeps HOLD_PIN_GUARD ps. Only that pin moves to the new
# net, so no other path through the driver slows down. Defines hold_pin_buffers, which returns the
# buffered pins.
#
# With along_path 0 the pin is the endpoint's own. With along_path 1 it is the input pin of the hold
# path with the most setup slack through it: the endpoint pin, or a gate input that the hold path takes
# and the endpoint's longest paths do not. A buffer there adds its delay to the short path alone.
# buffer_cell may list cells of one footprint, fastest first: the first that brings the endpoint to the
# margin stays, else the last.
proc hold_pin_candidates { pins } {
  set block [ord::get_db_block]
  set candidates {}
  set first 1
  foreach pin $pins {
    if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" } {
      # A port starts the path.
      break
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      break
    }
    set master [[$iterm getInst] getMaster]
    set direction [get_property $pin direction]
    if { $direction eq "output" } {
      # The launching register or block ends the data path.
      if { [$master isBlock] || [$master isSequential] } {
        break
      }
      continue
    }
    if { $first || (![$master isBlock] && ![$master isSequential]) } {
      lappend candidates [get_full_name $pin]
    }
    set first 0
  }
  return $candidates
}

proc hold_pin_buffers { margin guard buffer_cell { along_path 0 } } {
  set block [ord::get_db_block]
  set buffered {}
  set count 0
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 50 -endpoint_path_count 1]
  # Slack queries can update the timing graph, which frees the path ends, so every path's pins are read
  # first. A path lists its pins from the endpoint back.
  set paths {}
  foreach end $ends {
    set end_pin [[$end vertex] pin]
    set pins [[$end path] pins]
    if { [lindex $pins 0] ne $end_pin } {
      utl::error FLW 989 "Hold pin: a path does not start at its endpoint."
    }
    if { $along_path } {
      lappend paths [list [get_full_name $end_pin] [hold_pin_candidates $pins]]
    } else {
      lappend paths [list [get_full_name $end_pin] [list [get_full_name $end_pin]]]
    }
  }
  foreach path $paths {
    lassign $path end_name candidates
    set hold [get_property [get_pins $end_name] slack_min]
    if { $along_path && $hold > $margin } {
      # A buffer for an earlier endpoint mended this one.
      continue
    }
    # The candidate with the most setup slack through it
    set name ""
    set setup ""
    foreach candidate $candidates {
      set slack [get_property [get_pins $candidate] slack_max]
      if { $setup eq "" || $slack > $setup } {
        set name $candidate
        set setup $slack
      }
    }
    if { $name eq "" || $setup < $guard } {
      utl::info FLW 981 [format "Hold pin: %s left, hold %.1f ps, setup %.1f ps." $end_name $hold $setup]
      continue
    }
    if { [lsearch -exact $buffered $name] >= 0 } {
      continue
    }
    set pin [get_pins $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if { [$inst isDoNotTouch] } {
      utl::info FLW 983 [format "Hold pin: %s left, its cell is do-not-touch." $name]
      continue
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins [list $name] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name hold_pin_$count -net_name hold_pin_${count}_net
    if { !$along_path } {
      utl::info FLW 980 [format "Hold pin: %s buffered, hold %.1f ps, setup %.1f ps." $name $hold $setup]
    } else {
      # Further cells of the list, of the same footprint and each slower than the one before, take the
      # buffer's place while the endpoint still misses the margin.
      set cell [lindex $buffer_cell 0]
      foreach next [lrange $buffer_cell 1 end] {
        if { [get_property [get_pins $end_name] slack_min] >= $margin } {
          break
        }
        replace_cell hold_pin_$count $next
        set cell $next
      }
      utl::info FLW 980 [format "Hold pin: %s buffered by %s for %s, hold %.1f then %.1f ps, setup through the pin %.1f then %.1f ps." \
        $name $cell $end_name $hold [get_property [get_pins $end_name] slack_min] \
        $setup [get_property [get_pins $name] slack_max]]
    }
    lappend buffered $name
    incr count
  }
  return $buffered
}
