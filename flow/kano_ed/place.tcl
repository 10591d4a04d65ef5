source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]

set block [ord::get_db_block]

proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN CHAINS
# The lanes own chains 0 to 4 x NUM_LANES - 1 through their own pins. The top adds four chains on
# core_clk and the last one on rx_clk, so that no chain mixes clocks. Each chain turns back at its east
# end, because a chain that ended in the east region put its last flop 400 um from its scan_out pin.
set core_flops {}
set rx_flops {}
foreach flop [scan_flops] {
  switch [clock_root [$flop findITerm CLK]] {
    core_clk { lappend core_flops $flop }
    rx_clk { lappend rx_flops $flop }
    default { utl::error FLW 935 "No clock port found for [$flop getName]." }
  }
}

set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
scan_stitch_groups $core_flops [lrange $scan_in end-4 end-1] [lrange $scan_out end-4 end-1] BUFx2_ASAP7_75t_R
scan_stitch_groups $rx_flops [lrange $scan_in end end] [lrange $scan_out end end] BUFx2_ASAP7_75t_R

# SPINE CROSSINGS
# A net with pins in both regions would be repaired along a straight line across the lanes. It gets a
# buffer at each end of the spine instead, so that its long part runs along the spine. Scan chains that
# reach the east region count too, which is why this follows the stitching.
proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The stitching changed the netlist, so the estimate is made again before buffers go in.
estimate_parasitics -placement

set lanes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set row_west [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
set row_east [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set spine_bottom [tcl::mathfunc::max {*}[lmap lane $lanes { expr { [[$lane getBBox] yMax] < $middle ? [[$lane getBBox] yMax] : [$die yMin] } }]]
set spine_top [tcl::mathfunc::min {*}[lmap lane $lanes { expr { [[$lane getBBox] yMin] > $middle ? [[$lane getBBox] yMin] : [$die yMax] } }]]

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set step [expr { [$buffer_master getWidth] + $site_width }]
set halo [ord::microns_to_dbu $::env(LANE_HALO_X)]
set core [$block getCoreArea]
set first_row [expr { [$core yMin] + int(ceil(double($spine_bottom - [$core yMin]) / $row_height)) * $row_height }]

set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock] } {
    lappend taken [$inst getBBox]
  }
}
set ::crossing_slots {}
foreach side {west east} first [list [expr { $row_west - $halo - $step }] [expr { $row_east + $halo }]] direction {-1 1} {
  set first [expr { [$core xMin] + ($first - [$core xMin]) / $site_width * $site_width }]
  set positions {}
  for { set column 0 } { $column < 40 } { incr column } {
    set x [expr { $first + $direction * $column * $step }]
    for { set y $first_row } { $y + $row_height <= $spine_top } { incr y $row_height } {
      set free 1
      foreach box $taken {
        if { [$box xMax] > $x && [$box xMin] < $x + $step && [$box yMax] > $y && [$box yMin] < $y + $row_height } {
          set free 0
          break
        }
      }
      if { $free } {
        lappend positions [list $x $y]
      }
    }
  }
  dict set ::crossing_slots $side $positions
}

proc place_crossing { pins side index } {
  lassign [lindex [dict get $::crossing_slots $side] $index] x y
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap pin $pins { sta_pin $pin }] \
    -buffer_name ${side}_crossing_$index -net_name ${side}_crossing_$index]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set crossings 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads {west {} east {}}
  set driver ""
  set clocked 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] in {CLK GCLK} } {
      set clocked 1
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    set side [expr { $x < $row_west ? "west" : $x > $row_east ? "east" : "" }]
    if { [$iterm isOutputSignal] } {
      set driver $side
    } elseif { $side ne "" } {
      dict lappend loads $side $iterm
    }
  }
  if { $clocked || $driver eq "" } {
    continue
  }
  set far [expr { $driver eq "west" ? "east" : "west" }]
  if { ![llength [dict get $loads $far]] } {
    continue
  }
  set far_input [place_crossing [dict get $loads $far] $far $crossings]
  place_crossing [list $far_input] $driver $crossings
  incr crossings
}
utl::info FLW 939 "Spine crossings: $crossings nets buffered at both ends of the spine."

# New cells take their supply pins onto the grid.
global_connect

# Cells leave the via stack columns from detailed placement on.
source [file join [file dirname [info script]] stacks.tcl]
