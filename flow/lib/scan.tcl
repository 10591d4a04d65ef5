proc scan_swap_flops { enable_port skip_patterns } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set skipped 0
  set without_twin 0
  foreach flop [$block getInsts] {
    set master_name [[$flop getMaster] getName]
    if { ![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> variant] } {
      if { [string match DFF* $master_name] } {
        incr without_twin
      }
      continue
    }

    # Skipped by name
    set name [$flop getName]
    set skip 0
    foreach pattern $skip_patterns {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { $skip } {
      incr skipped
      continue
    }

    # SDFH has two more pins than DFFHQN, so swapMaster refuses it and the flop
    # is built again under its own name. An SDC exception that names pins of a
    # swapped flop loses them here and must be read again afterwards.
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$variant] $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $skipped skipped by name."
  if { $without_twin > 0 } {
    utl::warn FLW 903 "Scan swap: $without_twin flops have no SDFH twin."
  }
}

proc scan_serpentine { flops strip direction } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { $y / $strip }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $inst $row $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -$direction -index 1 $keyed]
  return [lmap flop $keyed { lindex $flop 0 }]
}

proc scan_port_buffer { bterm buffer_master } {
  set block [$bterm getBlock]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_buffered]

  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
    [$buffer findITerm Y] connect $net
  }
  return $buffer
}

proc scan_is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_input_net { bterm buffer_master } {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [scan_is_buffer [$iterm getInst]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [scan_port_buffer $bterm $buffer_master]
  return [[$buffer findITerm Y] getNet]
}

proc scan_drive_output { bterm chain_net buffer_master } {
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [scan_is_buffer [$iterm getInst]] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" } {
    set old_net [$bterm getNet]
    set driver [scan_port_buffer $bterm $buffer_master]
  } else {
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
  }
  [$driver findITerm A] connect $chain_net

  # The port was tied low in the RTL. A tie cell left without loads goes.
  if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

# Spare flops are do-not-touch and stay off the chains until an ECO puts one to use.
proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_stitch_chains { flops in_ports out_ports buffer_cell } {
  set block [ord::get_db_block]
  set scan_in [lmap name $in_ports { $block findBTerm $name }]
  set scan_out [lmap name $out_ports { $block findBTerm $name }]
  set chains [llength $scan_in]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]

  # Strips of eight rows
  set strip [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

  # Flops from west to east
  set flops [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  set count [llength $flops]

  # Each chain takes a band of equal flop count from west to east. It runs
  # north through the band's west half and back south through its east half,
  # so that both ends sit near the scan pins on the south edge.
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set band [lrange $flops $first $last]
    set middle [expr { [llength $band] / 2 }]
    set order [concat \
      [scan_serpentine [lrange $band 0 [expr { $middle - 1 }]] $strip increasing] \
      [scan_serpentine [lrange $band $middle end] $strip decreasing]]

    # Stitch from scan_in to scan_out
    set previous [scan_input_net [lindex $scan_in $chain] $buffer_master]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    scan_drive_output [lindex $scan_out $chain] $previous $buffer_master

    utl::info FLW 902 "Scan chain $chain: [llength $order] flops."
  }
}

proc scan_serpentine_columns { flops strip direction } {
  set swapped [lmap flop $flops { lassign $flop inst x y; list $inst $y $x }]
  return [scan_serpentine $swapped $strip $direction]
}

# Chains of the top start and end at the west edge. Each takes a band of equal flop count from north
# to south, runs east through the band's north half and back west through its south half, so that
# its last flop is one of the westmost of the band and not in the east region.
proc scan_stitch_rows { flops in_ports out_ports buffer_cell } {
  set block [ord::get_db_block]
  set scan_in [lmap name $in_ports { $block findBTerm $name }]
  set scan_out [lmap name $out_ports { $block findBTerm $name }]
  set chains [llength $scan_in]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set strip [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

  # Flops from north to south
  set flops [lsort -integer -decreasing -index 2 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  set count [llength $flops]

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set band [lrange $flops $first $last]
    set middle [expr { [llength $band] / 2 }]
    set order [concat \
      [scan_serpentine_columns [lrange $band 0 [expr { $middle - 1 }]] $strip increasing] \
      [scan_serpentine_columns [lrange $band $middle end] $strip decreasing]]

    set previous [scan_input_net [lindex $scan_in $chain] $buffer_master]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    scan_drive_output [lindex $scan_out $chain] $previous $buffer_master

    utl::info FLW 904 "Scan chain $chain: [llength $order] flops, ends at [[lindex $order end] getLocation]."
  }
}

# Chains of the top follow the clock gates. Every flop behind one gate, or on the ungated clock of one
# region, forms a group, and a chain passes through whole groups, so that a scan hop crosses from one
# clock subtree to another only between groups. Flops stitched across subtrees at random needed a hold
# buffer on almost every hop at FF. Groups are dealt to the chains from north to south by their centres,
# and each chain runs east through its northern groups and back west through its southern ones.
proc scan_stitch_groups { flops in_ports out_ports buffer_cell } {
  set block [ord::get_db_block]
  set scan_in [lmap name $in_ports { $block findBTerm $name }]
  set scan_out [lmap name $out_ports { $block findBTerm $name }]
  set chains [llength $scan_in]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set strip [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set die [$block getDieArea]
  set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]

  # Groups by clock net and side
  set groups {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set side [expr { $x < $middle_x ? "west" : "east" }]
    dict lappend groups "[[[$flop findITerm CLK] getNet] getName] $side" [list $flop $x $y]
  }
  set centres {}
  dict for {key members} $groups {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    lappend centres [list $key [expr { $x / [llength $members] }] [expr { $y / [llength $members] }] [llength $members]]
  }
  set centres [lsort -integer -decreasing -index 2 $centres]

  # Groups to chains
  set count [llength $flops]
  set chain 0
  set taken 0
  set dealt [lrepeat $chains {}]
  foreach centre $centres {
    lset dealt $chain [concat [lindex $dealt $chain] [list $centre]]
    incr taken [lindex $centre 3]
    if { $taken >= ($chain + 1) * $count / $chains && $chain < $chains - 1 } {
      incr chain
    }
  }

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set chain_groups [lindex $dealt $chain]
    set middle [expr { ([llength $chain_groups] + 1) / 2 }]
    set out [lsort -integer -increasing -index 1 [lrange $chain_groups 0 [expr { $middle - 1 }]]]
    set back [lsort -integer -decreasing -index 1 [lrange $chain_groups $middle end]]
    set order {}
    foreach centre $out {
      lappend order {*}[scan_serpentine_columns [dict get $groups [lindex $centre 0]] $strip increasing]
    }
    foreach centre $back {
      lappend order {*}[scan_serpentine_columns [dict get $groups [lindex $centre 0]] $strip decreasing]
    }

    set previous [scan_input_net [lindex $scan_in $chain] $buffer_master]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    scan_drive_output [lindex $scan_out $chain] $previous $buffer_master

    utl::info FLW 905 "Scan chain $chain: [llength $order] flops in [llength $chain_groups] clock groups, ends at [[lindex $order end] getLocation]."
  }
}
