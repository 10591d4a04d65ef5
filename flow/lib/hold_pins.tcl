# HOLD BY PIN BUFFERS
# Puts one buffer ahead of each endpoint pin that still misses hold by HOLD_PIN_MARGIN ps, while the
# setup slack at that pin keeps HOLD_PIN_GUARD ps. Only that pin moves to the new net, so no other
# path through the driver slows down. Defines hold_pin_buffers, which returns the buffered pins.
proc hold_pin_buffers { margin guard buffer_cell } {
  set block [ord::get_db_block]
  set buffered {}
  set count 0
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 50 -endpoint_path_count 1]
  set pins {}
  foreach end $ends {
    lappend pins [get_full_name [[$end vertex] pin]]
  }
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup < $guard } {
      utl::info FLW 981 [format "Hold pin: %s left, hold %.1f ps, setup %.1f ps." $name $hold $setup]
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    if { [$inst isDoNotTouch] } {
      utl::info FLW 983 [format "Hold pin: %s left, its cell is do-not-touch." $name]
      continue
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name hold_pin_$count -net_name hold_pin_${count}_net
    utl::info FLW 980 [format "Hold pin: %s buffered, hold %.1f ps, setup %.1f ps." $name $hold $setup]
    lappend buffered $name
    incr count
  }
  return $buffered
}
