proc stop { text } {
  puts "flat_timing $text FAIL"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    stop "$name is not given"
  }
  return $default
}

proc readable { path } {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
  return $path
}

set root [file dirname [file dirname [file normalize [info script]]]]
set out [setting FLAT_TIMING_OUT $root/build/own/flat_timing]
set modes {func shift}
set corners {SS FF}

# ONE MODE AND CORNER
# Each mode and corner gets a session of its own, as in sign-off, because OpenSTA cannot drop an SDC
# once it is read and several corners in one session share clock latencies.
proc time_design { mode corner } {
  global root out
  set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

  # Libraries
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty [readable $lib_dir/asap7sc7p5t_$name]
    }
    read_liberty [readable $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  read_liberty [readable $lib_dir/fakeram7_128x64.lib]
  read_liberty [readable $lib_dir/fakeram_256x128.lib]

  # Netlists
  read_verilog [readable [setting LANE_NETLIST]]
  read_verilog [readable [setting TOP_NETLIST]]
  if { [catch { link_design kano_ed } message] } {
    stop "$mode $corner: kano_ed does not link: $message"
  }
  set lanes [get_cells -filter "ref_name == kano_lane" *]
  if { [llength $lanes] == 0 } {
    stop "$mode $corner: no kano_lane instance in the top netlist"
  }

  # Parasitics
  read_parasitics [readable [setting TOP_SPEF_$corner]]
  set lane_spef [readable [setting LANE_SPEF_$corner]]
  foreach lane $lanes {
    read_parasitics $lane_spef -path [get_full_name $lane]
  }

  # Every driver with a load must have parasitics on all of its net, so that a SPEF that missed
  # instances or names fails.
  report_parasitic_annotation -report_unannotated > $out/$mode.$corner.annotation
  set handle [open $out/$mode.$corner.annotation]
  set lines [split [read $handle] \n]
  close $handle
  set unannotated {}
  set partial {}
  set section ""
  foreach line $lines {
    if { [regexp {^Found \d+ unannotated drivers} $line] } {
      set section unannotated
    } elseif { [regexp {^Found \d+ partially unannotated drivers} $line] } {
      set section partial
    } elseif { [regexp {^Found} $line] } {
      set section ""
    } elseif { $section eq "partial" && [regexp {^ (\S+)$} $line -> name] } {
      lappend partial $name
    } elseif { $section eq "unannotated" && [regexp {^ (\S+)$} $line -> name] } {
      # A port's net carries the port's name.
      if { [get_ports -quiet $name] ne "" } {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
             [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 } {
        lappend unannotated $name
      }
    }
  }
  if { [llength $unannotated] || [llength $partial] } {
    stop "$mode $corner: [llength $unannotated] drivers without parasitics and [llength $partial] with some loads\
      left out, such as [join [lrange [concat $unannotated $partial] 0 2] {, }]"
  }

  # Constraints
  # The SDC's port budgets count from the mean clock arrival at the registers. Sign-off's top run
  # has the lanes as macros and leaves their registers out of that mean, so it is done here too,
  # where the lanes are netlists.
  trace add execution source leave top_registers_only
  set ::clock_tree_built 1
  read_sdc [readable [setting [string toupper $mode]_SDC $root/constraints/kano_ed.$mode.sdc]]
  # The SRAMs have a typical view only. The lane's SDC gives them 10%, which the top's cannot name.
  foreach macro {fakeram7_128x64 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }

  # Report
  # Setup and hold stand for every max and min check, recovery and removal included.
  set report $out/$mode.$corner.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  set figures {}
  foreach side {max min} {
    set worst [worst_slack -$side]
    if { $worst > 1e20 } {
      stop "$mode $corner: no [expr { $side eq "max" ? "setup" : "hold" }] path is timed"
    }
    lappend figures $worst [total_negative_slack -$side]
  }
  puts [format "result %s %s %.1f %.1f %.1f %.1f" $mode $corner {*}$figures]
}

# The SPEF's own hierarchy divider holds while it is read, as in sign-off.
proc read_parasitics { path args } {
  set handle [open $path]
  set divider /
  for { set line 0 } { $line < 40 && [gets $handle text] >= 0 } { incr line } {
    if { [regexp {^\*DIVIDER\s+(\S)} $text -> divider] } {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

proc top_registers_only { command code result operation } {
  if { ![string match */signoff/sdc.tcl [lindex $command end]] } {
    return
  }
  if { [info commands ::clock_arrival::all_latencies] ne "" } {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { { skip {} } } {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      set left_out 0
      dict for {pin corners} $pins {
        if { [[$pin instance] parent] eq [sta::top_instance] } {
          dict set found $clock $pin $corners
        } else {
          incr left_out
        }
      }
      puts "flat_timing: mean $clock arrival over [expr { [dict exists $found $clock] ? [dict size [dict get $found $clock]] : 0 }] top registers, $left_out lane registers left out"
    }
    return $found
  }
}

if { [info exists ::env(FLAT_TIMING_RUN)] } {
  time_design {*}$::env(FLAT_TIMING_RUN)
  exit 0
}

# INPUTS
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF_SS TOP_SPEF_FF LANE_SPEF_SS LANE_SPEF_FF} {
  readable [setting $name]
}
foreach mode $modes {
  readable [setting [string toupper $mode]_SDC $root/constraints/kano_ed.$mode.sdc]
}

# LIBERTY COPIES
# An ICG with ENA or SE held at 1 passes no clock edge in OpenSTA, which leaves every register behind
# a gate untimed in shift. Run-time copies of the flop libraries drop the condition on that arc.
file mkdir $out/liberty
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach corner $corners {
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set source [open [readable $lib_dir/$name]]
    set target [open $out/liberty/$name w]
    set dropped 0
    set previous ""
    while { [gets $source line] >= 0 } {
      if { [string match {*timing_type : combinational_fall;*} $previous] && [string match {*when : "(ENA) + (!ENA \* SE)";*} $line] } {
        set line ""
        incr dropped
      }
      puts $target $line
      set previous $line
    }
    close $source
    close $target
    if { $dropped == 0 } {
      stop "found no clock gate condition in $name"
    }
  }
}

# SESSIONS
# Two sessions at a time, each on one thread.
set sta [info nameofexecutable]
set runs {}
foreach mode $modes {
  foreach corner $corners {
    lappend runs [list $mode $corner]
  }
}
set results {}
set failed 0
while { [llength $runs] } {
  set started {}
  foreach run [lrange $runs 0 1] {
    set ::env(FLAT_TIMING_RUN) $run
    lappend started $run [open "| $sta -no_init -no_splash -threads 1 -exit [info script] 2>@1" r]
  }
  set runs [lrange $runs 2 end]
  foreach {run channel} $started {
    set log $out/[join $run .].log
    set text [read $channel]
    set handle [open $log w]
    puts -nonewline $handle $text
    close $handle
    if { [catch { close $channel }] } {
      puts "flat_timing [join $run { }]: the session ended with an error, see $log"
    }
    if { [regexp -line {^flat_timing .* FAIL$} $text line] } {
      puts $line
      incr failed
    } elseif { [regexp -line {^result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text -> mode corner setup setup_tns hold hold_tns] } {
      set passed [expr { $setup >= 0 && $hold >= 0 }]
      puts [format "flat_timing %s %s setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps %s" \
        $mode $corner $setup $setup_tns $hold $hold_tns [expr { $passed ? "PASS" : "FAIL" }]]
      lappend results $setup $hold
      incr failed [expr { !$passed }]
    } else {
      puts "flat_timing [join $run { }]: no result in $log"
      incr failed
    }
  }
}
unset ::env(FLAT_TIMING_RUN)

set summary "kano_ed with [llength $modes] modes at [llength $corners] corners"
foreach {setup hold} $results {
  if { ![info exists worst_setup] || $setup < $worst_setup } {
    set worst_setup $setup
  }
  if { ![info exists worst_hold] || $hold < $worst_hold } {
    set worst_hold $hold
  }
}
if { [info exists worst_setup] } {
  append summary ", worst setup $worst_setup ps, worst hold $worst_hold ps"
}
if { $failed || [llength $results] != 2 * [llength $modes] * [llength $corners] } {
  stop "$summary, $failed of [expr { [llength $modes] * [llength $corners] }] runs failed"
}
puts "flat_timing $summary PASS"
exit 0
