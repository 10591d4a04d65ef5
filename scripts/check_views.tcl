set level $::env(VIEW_LEVEL)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tolerance $::env(TOLERANCE_PS)

proc fail { text } {
  puts "FAIL  views $::level $::mode $::corner: $text"
  exit 1
}

# SIGN-OFF FIGURES
set corner_name [dict get {slow SS typical TT fast FF} $corner]
if { [catch { open $::env(SIGNOFF_REPORT) } channel] } {
  fail "cannot read $::env(SIGNOFF_REPORT)"
}
set report [read $channel]
close $channel
foreach check {setup hold} {
  if { ![regexp "\"${check}_slack_${mode}_${corner_name}_ns\": (-?\[0-9.eE+-\]+)" $report -> value] } {
    fail "the sign-off report has no ${check}_slack_${mode}_${corner_name}_ns"
  }
  set signoff($check) [expr { $value * 1000.0 }]
}

# VIEWS
foreach library [concat $::env(KIT_LIBS) $::env(VIEW_LIBS)] {
  if { [catch { read_liberty $library } message] } {
    fail "read_liberty $library: $message"
  }
}
if { [catch {
  read_verilog $views/$level.v
  link_design $level
  read_spef $views/${level}_$corner.spef
  read_sdc $views/$level.$mode.$corner.sdc
} message] } {
  fail $message
}

# WORST SLACK
set faults 0
foreach check {setup hold} side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr { $slack - $signoff($check) }]
  set verdict [expr { abs($difference) <= $tolerance ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr faults
  }
  puts [format "%s  views %s %s %s %s: %.2f ps, sign-off %.2f ps, difference %+.2f ps (within %s)" \
    $verdict $level $mode $corner $check $slack $signoff($check) $difference $tolerance]
}
# CLOCK ARRIVAL
# Late arrival at the slow corner, early at the fast one, at the level's own flip-flops and at the
# clock pins of its macros.
set side [expr { $corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise" }]
foreach clock [all_clocks] {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match *ICG* $cell] } {
      continue
    }
    set arrival [get_property $pin $side]
    if { $cell eq "kano_lane" || [string match fakeram* $cell] } {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach group {flops macros} {
    set times [set $group]
    if { [llength $times] } {
      puts [format "INFO  clock %s %s %s %s: %d pins, arrival %.1f to %.1f ps, mean %.1f ps" \
        $level $mode $corner "[get_name $clock] $group" [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
  }
}

exit [expr { $faults > 0 }]
