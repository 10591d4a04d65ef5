set failures 0

proc result { item passed text } {
  global failures
  if { $passed } {
    puts [format "PASS  %-14s %s" $item $text]
  } else {
    puts [format "FAIL  %-14s %s" $item $text]
    incr failures
  }
}

proc stop { text } {
  result input 0 $text
  exit 1
}

proc microns { value } {
  return [expr { double($value) / $::units }]
}

proc some { names } {
  set names [lsort $names]
  if { [llength $names] > 4 } {
    return "[join [lrange $names 0 3] {, }] and [expr { [llength $names] - 4 }] more"
  }
  return [join $names {, }]
}

# SETTINGS
# Plain assignments of the level's config.mk. A needed variable that is missing fails.
proc read_settings { path } {
  set settings {}
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if { [regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  return $settings
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] || [dict get $settings $name] eq "" } {
    result settings 0 "$name is not set in $::env(SETTINGS)"
    return ""
  }
  return [dict get $settings $name]
}

# DATABASE
proc load_design { path } {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
  if { [file extension $path] ne ".def" } {
    set db [odb::dbDatabase_create]
    if { [catch { odb::read_db $db $path }] || [$db getChip] eq "NULL" } {
      stop "cannot read a design from $path"
    }
    return [[$db getChip] getBlock]
  }
  if { ![info exists ::env(LEFS)] } {
    stop "LEFS must name the LEF files for $path"
  }
  foreach lef $::env(LEFS) {
    if { ![file readable $lef] || [catch { read_lef $lef }] } {
      stop "cannot read $lef"
    }
  }
  if { [catch { read_def $path }] || [ord::get_db_block] eq "NULL" } {
    stop "cannot read a design from $path"
  }
  return [ord::get_db_block]
}

proc is_port { object } {
  return [string match *_p_odb__dbBTerm $object]
}

proc is_buffer { master } {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_flop { master } {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_synchronizer { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL" }]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Pins and ports that a net reaches through buffers and inverters.
proc sinks { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer [$inst getMaster]] } {
        lappend nets [[output_iterm $inst] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The driver of a net, back through buffers and inverters.
proc source_of { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![is_buffer [$inst getMaster]] } {
      return $driver
    }
    set net [[input_iterm $inst] getNet]
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [source_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    if { [is_port $driver] } {
      return [$driver getName]
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    if { $clock eq "NULL" } {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

# A synchronizer's first stage takes its D from outside the synchronizers.
proc is_first_stage { inst } {
  if { ![is_synchronizer $inst] } {
    return 0
  }
  set driver [source_of [[$inst findITerm D] getNet]]
  if { $driver eq "NULL" || [is_port $driver] } {
    return 1
  }
  return [expr { ![is_synchronizer [$driver getInst]] }]
}

proc bus_index { name } {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

proc ports_matching { pattern } {
  set found {}
  foreach bterm [$::block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend found $bterm
    }
  }
  return [lsort -command { apply {{a b} { expr { [bus_index [$a getName]] - [bus_index [$b getName]] } }} } $found]
}

# Follows one chain from its scan_in port. Returns the flops and lane segments in order and the end.
proc trace_chain { bterm } {
  set elements {}
  set net [$bterm getNet]
  set seen {}
  while { 1 } {
    set next {}
    set ends {}
    foreach sink [sinks $net] {
      if { [is_port $sink] } {
        if { [string match scan_out* [$sink getName]] } {
          lappend ends [$sink getName]
        }
        continue
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if { $pin eq "SI" && [is_flop [$inst getMaster]] } {
        lappend next [list flop $inst]
      } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
        lappend next [list lane $inst $pin]
      }
    }
    if { [llength $next] == 0 } {
      if { [llength $ends] == 1 } {
        return [list $elements [lindex $ends 0]]
      }
      return [list $elements "no scan_out"]
    }
    if { [llength $next] > 1 } {
      return [list $elements "a fork into [llength $next] scan inputs"]
    }
    lassign [lindex $next 0] kind inst pin
    if { [dict exists $seen [$inst getId],$pin] } {
      return [list $elements "a loop at [$inst getName]"]
    }
    dict set seen [$inst getId],$pin 1
    lappend elements [lindex $next 0]
    if { $kind eq "flop" } {
      set output [$inst findITerm QN]
      if { $output eq "NULL" } {
        set output [$inst findITerm Q]
      }
      set net [$output getNet]
    } else {
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
  }
}

# TARGETS
set level [expr { [info exists ::env(LEVEL)] ? $::env(LEVEL) : "" }]
switch $level {
  kano_lane {
    set pin_sides {
      in_* south core_clk south rst_n south scan_* south test_mode south
      out_* north
    }
    set max_layer M6
    set supply_layers {M6}
    set chain_clocks {core_clk core_clk core_clk core_clk}
  }
  kano_ed {
    set pin_sides {
      rx_* west stat_* west scan_* west test_mode west core_rst_n west
      coef_* east
      core_clk north
    }
    set max_layer M7
    set supply_layers {M8 M9}
    set channel_limit 12.0
  }
  default {
    stop "LEVEL must be kano_lane or kano_ed"
  }
}

foreach name {DB SETTINGS} {
  if { ![info exists ::env($name)] } {
    stop "$name is not given"
  }
}
if { ![file readable $::env(SETTINGS)] } {
  stop "cannot read $::env(SETTINGS)"
}
set settings [read_settings $::env(SETTINGS)]

# UTILIZATION
# The start is the database of the floorplan step, where every flop is already its scan twin and no
# buffer has been added. Taps are left out, and the spare clusters with their tie cells count.
if { $level eq "kano_lane" } {
  if { ![info exists ::env(START)] } {
    stop "START must name the floorplan database"
  }
  set start_block [load_design $::env(START)]
  set units [$start_block getDbUnitsPerMicron]
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
      set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
      set cell_area [expr { $cell_area + $area }]
      if { [string match spare_* [$inst getName]] } {
        set spare_area [expr { $spare_area + $area }]
      }
    }
  }
  set core [$start_block getCoreArea]
  set start [expr { 100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]]) }]
  set target [setting CORE_UTILIZATION]
  if { $target ne "" } {
    set figure [format "%.1f%%" $start]
    set text [format "%s at the floorplan in a %.2f x %.2f um core, spares %.1f um2 of it, setting %s (target 52, within 1 point)" \
      $figure [microns [$core dx]] [microns [$core dy]] $spare_area $target]
    if { $target == 52 && abs($start - 52) <= 1.0 } {
      result utilization 1 $text
    } else {
      # A miss passes only while the pending list gives exactly this figure, so that a change in
      # either direction shows.
      set pending [expr { [info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending" }]
      if { ![file readable $pending] } {
        stop "cannot read $pending"
      }
      set channel [open $pending]
      set listed ""
      foreach line [split [read $channel] \n] {
        regexp {^lane_start_utilization\s+(.*)$} $line -> listed
      }
      close $channel
      if { [string first $figure $listed] == 0 } {
        puts [format "MISS  %-14s %s, listed as lane_start_utilization in %s" utilization $text $pending]
      } else {
        result utilization 0 "$text, and no lane_start_utilization row of $pending begins with $figure"
      }
    }
  }
}

set block [load_design $::env(DB)]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# PIN SIDES
set misplaced {}
set unmatched {}
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $pin_sides {
    if { [string match $pattern $name] } {
      set want $side
      break
    }
  }
  if { $want eq "" } {
    lappend unmatched $name
    continue
  }
  incr ports
  set box [$bterm getBBox]
  set sides {}
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
  } elseif { [$box xMin] == [$die xMin] } {
    lappend sides west
  } elseif { [$box xMax] == [$die xMax] } {
    lappend sides east
  } elseif { [$box yMin] == [$die yMin] } {
    lappend sides south
  } elseif { [$box yMax] == [$die yMax] } {
    lappend sides north
  }
  if { $sides ne $want } {
    lappend misplaced "$name ([expr { $sides eq {} ? {off the edge} : $sides }], wants $want)"
  }
}
result pin_sides [expr { $ports > 0 && ![llength $misplaced] && ![llength $unmatched] }] \
  "$ports ports, [llength $misplaced] on a wrong side[expr { [llength $misplaced] ? ": [some $misplaced]" : "" }][expr { [llength $unmatched] ? ", no side given for [some $unmatched]" : "" }]"

# PIN ORDER
# Every signal pin stands where the level's pin order file puts it: edge, layer, offset, width and
# depth. A pin moved, missing or added fails, as does a file that cannot be read.
source [file join [file dirname [info script]] .. flow lib pin_order.tcl]
if { ![info exists ::env(PIN_ORDER)] || $::env(PIN_ORDER) eq "" } {
  result pin_order 0 "PIN_ORDER names no pin order file"
} elseif { [catch { compare_pin_order $::env(PIN_ORDER) $block } faults] } {
  result pin_order 0 $faults
} else {
  set count [llength [read_pin_order $::env(PIN_ORDER)]]
  result pin_order [expr { ![llength $faults] }] \
    "$count pins in $::env(PIN_ORDER), [llength $faults] differ[expr { [llength $faults] ? ": [join [lrange $faults 0 3] {; }][expr { [llength $faults] > 4 ? " and [expr { [llength $faults] - 4 }] more" : "" }]" : "" }]"
}

# MACROS
# Lane: the 128x64 banks stand against the west edge mirrored (pins east), the 256x128 store against
# the east edge unmirrored (pins west). Top: the north row of lanes is R0, the south row MX.
set wrong {}
if { $level eq "kano_lane" } {
  set banks 0
  set stores 0
  foreach macro $macros {
    set name [[$macro getMaster] getName]
    set box [$macro getBBox]
    set edge_gap ""
    switch $name {
      fakeram7_128x64 {
        incr banks
        set want MY
        set edge_gap [microns [expr { [$box xMin] - [$core xMin] }]]
      }
      fakeram_256x128 {
        incr stores
        set want R0
        set edge_gap [microns [expr { [$core xMax] - [$box xMax] }]]
      }
      default {
        lappend wrong "[$macro getName] is an unexpected $name"
        continue
      }
    }
    if { [$macro getOrient] ne $want || $edge_gap > 0.5 || ![$macro isFixed] } {
      lappend wrong [format "%s %s %.2f um from its edge%s" [$macro getName] [$macro getOrient] $edge_gap \
        [expr { [$macro isFixed] ? "" : ", not fixed" }]]
    }
  }
  result macros [expr { $banks == 4 && $stores == 1 && ![llength $wrong] }] \
    "$banks fakeram7_128x64 (MY, west edge), $stores fakeram_256x128 (R0, east edge)[expr { [llength $wrong] ? ", wrong: [some $wrong]" : "" }]"
} else {
  set lanes {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] eq "kano_lane" && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane$} [$macro getName] -> index] } {
      lappend lanes [list $index $macro]
    } else {
      lappend wrong "[$macro getName] is an unexpected [[$macro getMaster] getName]"
    }
  }
  set lanes [lmap lane [lsort -integer -index 0 $lanes] { lindex $lane 1 }]
  set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set north {}
  set south {}
  foreach lane $lanes {
    set box [$lane getBBox]
    if { [$box yMin] >= $middle } {
      lappend north $lane
      set want R0
    } else {
      lappend south $lane
      set want MX
    }
    if { [$lane getOrient] ne $want || ![$lane isFixed] } {
      lappend wrong "[$lane getName] [$lane getOrient] in the [expr { $want eq {R0} ? {north} : {south} }] row"
    }
  }
  set by_x { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} }
  set north [lsort -command $by_x $north]
  set south [lsort -command $by_x $south]
  result macros [expr { [llength $lanes] >= 2 && [llength $north] == [llength $south] && ![llength $wrong] }] \
    "[llength $north] lanes in the north row (R0), [llength $south] in the south row (MX)[expr { [llength $wrong] ? ", wrong: [some $wrong]" : "" }]"

  # The clock pin sits at the middle of the north edge, over the middle of the rows of lanes.
  set clock [$block findBTerm core_clk]
  if { $clock eq "NULL" || ![llength $north] } {
    result clock_pin 0 "core_clk or the north row of lanes is missing"
  } else {
    set center [expr { ([[[lindex $north 0] getBBox] xMin] + [[[lindex $north end] getBBox] xMax]) / 2 }]
    set box [$clock getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set tolerance [expr { round($channel_limit * $units / 2) }]
    result clock_pin [expr { [$box yMax] == [$die yMax] && abs($x - $center) <= $tolerance }] [format \
      "core_clk at x = %.2f um on the north edge, middle of the rows at %.2f um (within %.1f um)" \
      [microns $x] [microns $center] [expr { $channel_limit / 2 }]]
  }
}

# KEEP-OUTS
# The rows stop at each macro's halo, and the detailed placer puts cells only on rows. A placement that is
# not yet legal is therefore judged by its rows.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if { $halo_x ne "" && $halo_y ne "" } {
  set reach_x [expr { round($halo_x * $units) - 1 }]
  set reach_y [expr { round($halo_y * $units) - 1 }]
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr { [$box xMin] - $reach_x }]
    set y0 [expr { [$box yMin] - $reach_y }]
    set x1 [expr { [$box xMax] + $reach_x }]
    set y1 [expr { [$box yMax] + $reach_y }]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1 } {
        lappend intruders "[$row getName] at [$macro getName]"
      }
    }
  }
  result halos [expr { [llength $macros] && [llength [$block getRows]] && ![llength $intruders] }] \
    "[llength $macros] macros with halos of $halo_x x $halo_y um, [llength $intruders] rows reach into them[expr { [llength $intruders] ? ": [some $intruders]" : "" }]"
}

# CHANNELS
# Repeaters only, and the spare cluster at each crossing of two channels.
if { $level eq "kano_ed" && [llength $north] && [llength $south] } {
  set limit [expr { round($channel_limit * $units) }]
  set channels {}
  foreach row [list $north $south] {
    foreach west_lane [lrange $row 0 end-1] east_lane [lrange $row 1 end] {
      set west_box [$west_lane getBBox]
      set east_box [$east_lane getBBox]
      lappend channels [list "[$west_lane getName] to [$east_lane getName]" \
        [$west_box xMax] [expr { max([$west_box yMin], [$east_box yMin]) }] \
        [$east_box xMin] [expr { min([$west_box yMax], [$east_box yMax]) }]]
    }
  }
  set row_west [expr { min([[[lindex $north 0] getBBox] xMin], [[[lindex $south 0] getBBox] xMin]) }]
  set row_east [expr { max([[[lindex $north end] getBBox] xMax], [[[lindex $south end] getBBox] xMax]) }]
  set north_bottom [tcl::mathfunc::min {*}[lmap lane $north { [$lane getBBox] yMin }]]
  set north_top [tcl::mathfunc::max {*}[lmap lane $north { [$lane getBBox] yMax }]]
  set south_bottom [tcl::mathfunc::min {*}[lmap lane $south { [$lane getBBox] yMin }]]
  set south_top [tcl::mathfunc::max {*}[lmap lane $south { [$lane getBBox] yMax }]]
  lappend channels [list spine $row_west $south_top $row_east $north_bottom]
  lappend channels [list "north outer" $row_west $north_top $row_east [$die yMax]]
  lappend channels [list "south outer" $row_west [$die yMin] $row_east $south_bottom]

  set widths {}
  set too_wide {}
  set crowded {}
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set width [expr { $name in {spine "north outer" "south outer"} ? $y1 - $y0 : $x1 - $x0 }]
    lappend widths [format "%.2f" [microns $width]]
    if { $width > $limit || $width <= 0 } {
      lappend too_wide [format "%s %.2f um" $name [microns $width]]
    }
    foreach cell $cells {
      set box [$cell getBBox]
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        set master [$cell getMaster]
        if { [$master getType] eq "CORE" && ![is_buffer $master] && ![string match spare_* [$cell getName]] } {
          lappend crowded "[$cell getName] ([$master getName]) in the $name channel"
        }
      }
    }
  }
  result channels [expr { ![llength $too_wide] && ![llength $crowded] }] \
    "[llength $channels] channels of [lindex [lsort -real $widths] 0] to [lindex [lsort -real $widths] end] um (limit $channel_limit)[expr { [llength $too_wide] ? ", too wide: [some $too_wide]" : "" }], [llength $crowded] cells other than repeaters[expr { [llength $crowded] ? ": [some $crowded]" : "" }]"
} elseif { $level eq "kano_ed" } {
  result channels 0 "no rows of lanes to measure"
}

# SCAN CHAINS
set scan_inputs [ports_matching scan_in*]
if { $level eq "kano_ed" } {
  set lane_chains [expr { 4 * [llength $lanes] }]
  set chain_clocks [lrepeat $lane_chains core_clk]
  lappend chain_clocks core_clk core_clk core_clk core_clk rx_clk
}
if { [llength $scan_inputs] != [llength $chain_clocks] } {
  result scan 0 "[llength $scan_inputs] scan_in ports for [llength $chain_clocks] chains"
} else {
  set on_chain {}
  set faults {}
  set lengths {}
  foreach port $scan_inputs want $chain_clocks {
    set chain [bus_index [$port getName]]
    lassign [trace_chain $port] elements end
    set clocks {}
    set flops 0
    foreach element $elements {
      lassign $element kind inst pin
      if { $kind eq "lane" } {
        lappend clocks [clock_port [$inst findITerm core_clk]]
        if { $level ne "kano_ed" || $chain >= $lane_chains || [string map {\\ {}} [$inst getName]] ne "g_lane\[[expr { $chain / 4 }]\].u_lane" || $pin ne "scan_in\[[expr { $chain % 4 }]\]" } {
          lappend faults "chain $chain enters [$inst getName]/$pin"
        }
        continue
      }
      incr flops
      lappend clocks [clock_port [$inst findITerm CLK]]
      if { [dict exists $on_chain [$inst getId]] } {
        lappend faults "chain $chain passes [$inst getName] again"
      }
      dict set on_chain [$inst getId] $chain
      if { [is_synchronizer $inst] } {
        lappend faults "chain $chain holds synchronizer [$inst getName]"
      }
    }
    lappend lengths $flops
    set clocks [lsort -unique $clocks]
    if { $clocks ne [list $want] } {
      lappend faults "chain $chain on [expr { [llength $clocks] ? [join $clocks {, }] : {no clock} }], wants $want"
    }
    if { $end ne "scan_out\[$chain\]" } {
      lappend faults "chain $chain ends at $end"
    }
    if { [llength $elements] } {
      lassign [lindex $elements end] kind inst
      if { $kind eq "flop" && [is_first_stage $inst] } {
        lappend faults "chain $chain ends on the first stage [$inst getName]"
      }
    }
  }
  # Spare flops stay off the chains until an ECO puts one to use, and are counted apart.
  set left_out {}
  set flop_count 0
  set spare_flops 0
  foreach cell $cells {
    if { [is_flop [$cell getMaster]] && [string match spare_* [$cell getName]] } {
      incr spare_flops
    } elseif { [is_flop [$cell getMaster]] && ![is_synchronizer $cell] } {
      incr flop_count
      if { ![dict exists $on_chain [$cell getId]] } {
        lappend left_out [$cell getName]
      }
    }
  }
  result scan [expr { $flop_count > 0 && ![llength $faults] && ![llength $left_out] }] \
    "[llength $scan_inputs] chains, $flop_count scan flops, [llength $left_out] left out[expr { [llength $left_out] ? " ([some $left_out])" : "" }], $spare_flops spare flops apart, own flops per chain: [join $lengths { }][expr { [llength $faults] ? "; [some $faults]" : "" }]"
}

# SPARES
# Each spare is locked and do-not-touch, so that no later stage moves, resizes or removes it.
set spares 0
set loose {}
foreach cell $cells {
  if { [string match spare_* [$cell getName]] } {
    incr spares
    if { [$cell getPlacementStatus] ne "LOCKED" || ![$cell isDoNotTouch] } {
      lappend loose "[$cell getName] ([string tolower [$cell getPlacementStatus]][expr { [$cell isDoNotTouch] ? "" : ", free" }])"
    }
  }
}
result spares [expr { $spares > 0 && ![llength $loose] }] \
  "$spares spare cells, [llength $loose] not locked and do-not-touch[expr { [llength $loose] ? ": [some $loose]" : "" }]"

# ROUTING LAYERS
set tech [[$block getDataBase] getTech]
set top [setting MAX_ROUTING_LAYER]
if { $top ne "" } {
  result layer_limit [expr { $top eq $max_layer }] "MAX_ROUTING_LAYER = $top (target $max_layer)"
}
set limit_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in {POWER GROUND} } {
        lappend supply_pins [$layer getName]
      } elseif { [$layer getRoutingLevel] > $limit_level } {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result signal_pins [expr { ![llength $high_pins] }] \
  "[llength $high_pins] signal pins above $max_layer[expr { [llength $high_pins] ? ": [some $high_pins]" : "" }]"

set supply_wires {}
set lane_vias {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [$wire getTechVia]
        if { $via eq "NULL" } {
          set via [$wire getBlockVia]
        }
        if { [[$via getBottomLayer] getName] eq "M6" } {
          lappend lane_vias [list [$net getName] [$wire xMin] [$wire yMin]]
        }
      } else {
        dict set supply_wires [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set wire_layers [lsort [dict keys $supply_wires]]
set pin_layers [lsort -unique $supply_pins]
set top_supply [lindex $supply_layers end]
set above [lmap layer $wire_layers {
  expr { [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel] ? $layer : [continue] }
}]
set missing [lmap layer $supply_layers { expr { $layer in $wire_layers ? [continue] : $layer } }]
set supply_ok [expr { ![llength $above] && ![llength $missing] && $pin_layers eq [list $top_supply] }]

# Each lane takes its supply from its M6 pins, so the grid must come down to M6 over every lane, at
# nine in ten of the crossings of a strap of the net with a pin of the net at least.
set unfed {}
if { $level eq "kano_ed" } {
  foreach lane $lanes {
    set box [$lane getBBox]
    foreach net {VDD VSS} {
      set stacks 0
      foreach via $lane_vias {
        lassign $via name x y
        if { $name eq $net && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          incr stacks
        }
      }
      set straps 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if { ![$wire isVia] && [[$wire getTechLayer] getName] eq $top_supply && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] } {
            incr straps
          }
        }
      }
      set pins 0
      foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          if { [[$shape getTechLayer] getName] eq "M6" } {
            incr pins
          }
        }
      }
      if { !$stacks || 10 * $stacks < 9 * $straps * $pins } {
        lappend unfed "[$lane getName] $net ($stacks of [expr { $straps * $pins }])"
      }
    }
  }
  set supply_ok [expr { $supply_ok && [llength $lanes] && ![llength $unfed] }]
}
result supply $supply_ok \
  "straps on [join $wire_layers { }], pins on [join $pin_layers { }] (target [join $supply_layers { }])[expr { [llength $unfed] ? ", too few stacks to M6 for [some $unfed]" : "" }]"

# RAIL STACKS
# Every rail of every row reaches the straps by a via stack once a strap pitch. The last cell that can
# draw current lies at most RAIL_END_LIMIT past a rail's outer stacks, RAIL_END_LIMIT_CHANNEL in the
# channels between lanes, and rail end fill (end_fill_*) counts as no cell. A rail next to a lane lies
# in the lane grid's halo, and had stacks only at the row's ends in the regions.
if { $level eq "kano_ed" } {
  set rail_stacks {}
  set strap_centres {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } {
          set via [$wire getTechVia]
          if { $via eq "NULL" } {
            set via [$wire getBlockVia]
          }
          if { [[$via getBottomLayer] getName] eq "M2" } {
            dict lappend rail_stacks [expr { ([$wire yMin] + [$wire yMax]) / 2 }] [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
          }
        } elseif { [$net getSigType] eq "POWER" && [[$wire getTechLayer] getName] eq $top_supply } {
          lappend strap_centres [expr { ([$wire xMin] + [$wire xMax]) / 2 }]
        }
      }
    }
  }
  # The pattern's pitch is the commonest step between VDD straps, since the rail end straps stand off it.
  set strap_centres [lsort -integer -unique $strap_centres]
  set steps {}
  for { set i 1 } { $i < [llength $strap_centres] } { incr i } {
    dict incr steps [expr { [lindex $strap_centres $i] - [lindex $strap_centres [expr { $i - 1 }]] }]
  }
  set strap_pitch 0
  set most 0
  dict for {step count} $steps {
    if { $count > $most } {
      set strap_pitch $step
      set most $count
    }
  }
  set end_limit [setting RAIL_END_LIMIT]
  set end_limit [expr { [string is double -strict $end_limit] ? round($end_limit * $::units) : 0 }]
  set channel_limit [setting RAIL_END_LIMIT_CHANNEL]
  set channel_limit [expr { [string is double -strict $channel_limit] ? round($channel_limit * $::units) : 0 }]
  set end_fill {}
  foreach inst [$block getInsts] {
    if { [string match end_fill_* [$inst getName]] } {
      set box [$inst getBBox]
      dict lappend end_fill [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  # Straps of a pair that land on either side of a row's end may leave a run a little over a pitch.
  set inner_limit [expr { $strap_pitch * 21 / 20 }]
  set longest_inner 0
  set longest_end 0
  set longest_channel_end 0
  set rail_core [$block getCoreArea]
  set starved {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      set xs {}
      if { [dict exists $rail_stacks $y] } {
        foreach x [dict get $rail_stacks $y] {
          if { $x >= [$box xMin] && $x <= [$box xMax] } {
            lappend xs $x
          }
        }
      }
      if { ![llength $xs] } {
        lappend starved "[$row getName] at [format %.2f [microns $y]] (none)"
        continue
      }
      set xs [lsort -integer $xs]
      set west [$box xMin]
      set east [$box xMax]
      set middle [expr { ($west + $east) / 2 }]
      if { [dict exists $end_fill [$box yMin]] } {
        foreach span [dict get $end_fill [$box yMin]] {
          lassign $span a b
          if { $b <= $middle } {
            set west [expr { max($west, $b) }]
          } else {
            set east [expr { min($east, $a) }]
          }
        }
      }
      set ends [expr { max([lindex $xs 0] - $west, $east - [lindex $xs end]) }]
      set inner 0
      for { set i 1 } { $i < [llength $xs] } { incr i } {
        set inner [expr { max($inner, [lindex $xs $i] - [lindex $xs [expr { $i - 1 }]]) }]
      }
      set longest_inner [expr { max($longest_inner, $inner) }]
      set channel_row [expr { [$box xMin] > [$rail_core xMin] && [$box xMax] < [$rail_core xMax] }]
      if { $channel_row } {
        set longest_channel_end [expr { max($longest_channel_end, $ends) }]
      } else {
        set longest_end [expr { max($longest_end, $ends) }]
      }
      if { $inner > $inner_limit || $ends > ($channel_row ? $channel_limit : $end_limit) } {
        lappend starved "[$row getName] at [format %.2f [microns $y]]"
      }
    }
  }
  result rail_stacks [expr { $strap_pitch > 0 && $end_limit > 0 && $channel_limit > 0 && ![llength $starved] }] [format \
    "longest run between stacks %.1f um (strap pitch %.1f), to the last cell %.2f um in the regions (limit %.1f) and %.2f um between lanes (limit %.1f), %d rails over%s" \
    [microns $longest_inner] [microns $strap_pitch] [microns $longest_end] [microns $end_limit] [microns $longest_channel_end] [microns $channel_limit] [llength $starved] \
    [expr { [llength $starved] ? ": [some $starved]" : "" }]]
}

# SUPPLY PINS
# Every supply pin of every instance, taps and macros too, sits on a net of its kind.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ne "POWER" && $kind ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr { ![llength $floating] }] \
  "[llength $floating] supply pins off their net[expr { [llength $floating] ? ": [some $floating]" : "" }]"

# MACRO PLACEMENT
# Each macro is fixed, inside the core, on the placement grid and clear of every other macro.
set macro_boxes {}
set illegal {}
set core [$block getCoreArea]
set grid [[[$block getDataBase] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "$name not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { $grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid) } {
    lappend illegal "$name off the grid"
  }
  foreach {other other_box} $macro_boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
         [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macro_legal [expr { [llength $macro_boxes] && ![llength $illegal] }] \
  "[expr { [llength $macro_boxes] / 2 }] macros, [llength $illegal] faults[expr { [llength $illegal] ? ": [some $illegal]" : "" }]"

# WITHDRAWN SRAM
set withdrawn [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue] }
}]
result no_256x64 [expr { ![llength $withdrawn] }] \
  "[llength $withdrawn] fakeram_256x64 instances[expr { [llength $withdrawn] ? ": [some $withdrawn]" : "" }]"

if { $failures } {
  puts "check_floorplan: $level FAIL ($failures)"
  exit 1
}
puts "check_floorplan: $level PASS"
exit 0
