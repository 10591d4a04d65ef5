# PIN ORDER FILES
# One line a pin: edge, layer, offset, width, depth and name. The offset is the distance of the pin's
# centre from the die's south-west corner along its edge (x on the north and south edges, y on the west
# and east ones), the width its extent along the edge and the depth its extent into the die, all in
# microns. Lines starting with # are comments. The flow places the pins from the file, and the
# floorplan check compares the placed pins with it.

set ::pin_order_edges {west north east south}

# Reads a pin order file into a list of {edge layer offset width depth name}. Any line that is not a
# comment, blank or a pin fails, as does a pin named twice.
proc read_pin_order { path } {
  if { ![file readable $path] } {
    error "pin order: cannot read $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set names {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set number_pattern {[0-9]+(?:\.[0-9]+)?}
    if { ![regexp "^(west|north|east|south)\\s+(M\[0-9\])\\s+($number_pattern)\\s+($number_pattern)\\s+($number_pattern)\\s+(\\S+)\$" \
          $line -> edge layer offset width depth name] } {
      error "pin order: $path line $number is not a pin: $line"
    }
    if { [dict exists $names $name] } {
      error "pin order: $path line $number names $name a second time"
    }
    dict set names $name 1
    lappend pins [list $edge $layer $offset $width $depth $name]
  }
  if { ![llength $pins] } {
    error "pin order: $path holds no pin"
  }
  return $pins
}

# Microns with no more digits than the database unit needs
proc pin_order_microns { dbu units } {
  set text [format %.6f [expr { double($dbu) / $units }]]
  return [string trimright [string trimright $text 0] .]
}

# Places every pin of the file. A port of the block that the file leaves out, or a pin of the file that
# the block lacks, stops the flow.
proc place_pin_order { path } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set listed {}
  foreach pin [read_pin_order $path] {
    lassign $pin edge layer offset width depth name
    if { [$block findBTerm $name] eq "NULL" } {
      utl::error FLW 950 "Pin order $path names $name, which the block has no port for."
    }
    if { [$tech findLayer $layer] eq "NULL" } {
      utl::error FLW 951 "Pin order $path puts $name on $layer, which the kit has no layer for."
    }
    dict set listed $name 1
    set west [ord::dbu_to_microns [$die xMin]]
    set south [ord::dbu_to_microns [$die yMin]]
    set east [ord::dbu_to_microns [$die xMax]]
    set north [ord::dbu_to_microns [$die yMax]]
    switch $edge {
      west { set location [list [expr { $west + $depth / 2.0 }] [expr { $south + $offset }]]; set size [list $depth $width] }
      east { set location [list [expr { $east - $depth / 2.0 }] [expr { $south + $offset }]]; set size [list $depth $width] }
      south { set location [list [expr { $west + $offset }] [expr { $south + $depth / 2.0 }]]; set size [list $width $depth] }
      north { set location [list [expr { $west + $offset }] [expr { $north - $depth / 2.0 }]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![dict exists $listed [$bterm getName]] } {
      utl::error FLW 952 "Port [$bterm getName] is not in the pin order $path."
    }
  }
  utl::info FLW 953 "[dict size $listed] pins placed from $path."
}

# The placed signal pins of the block in the file's terms, edge by edge and along each edge from its
# south or west end. A pin off the die's edge or without a shape gets the edge 'none'. The block is the
# flow's unless given.
proc block_pin_order { {block ""} } {
  if { $block eq "" } {
    set block [ord::get_db_block]
  }
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1 } {
      lappend pins [list none - 0 0 0 [$bterm getName]]
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 - [$die xMin] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 - [$die yMin] }]
    set dx [expr { [$box xMax] - [$box xMin] }]
    set dy [expr { [$box yMax] - [$box yMin] }]
    if { [$box xMin] == [$die xMin] } {
      set pin [list west $layer $y $dy $dx]
    } elseif { [$box xMax] == [$die xMax] } {
      set pin [list east $layer $y $dy $dx]
    } elseif { [$box yMin] == [$die yMin] } {
      set pin [list south $layer $x $dx $dy]
    } elseif { [$box yMax] == [$die yMax] } {
      set pin [list north $layer $x $dx $dy]
    } else {
      set pin [list none $layer $x $dx $dy]
    }
    lappend pins [concat $pin [list [$bterm getName]]]
  }
  set ordered {}
  foreach edge [concat $::pin_order_edges none] {
    foreach pin [lsort -real -index 2 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge layer offset width depth name
      lappend ordered [list $edge $layer [pin_order_microns $offset $units] [pin_order_microns $width $units] \
        [pin_order_microns $depth $units] $name]
    }
  }
  return $ordered
}

# Writes the block's placed pins as a pin order file, under a header of comment lines.
proc write_pin_order { path header } {
  set channel [open $path w]
  foreach line [split [string trimright $header \n] \n] {
    puts $channel [string trimright "# $line"]
  }
  puts $channel [format "# %-5s %-5s %-10s %-8s %-8s %s" edge layer offset width depth pin]
  set edge ""
  foreach pin [block_pin_order] {
    if { [lindex $pin 0] ne $edge } {
      set edge [lindex $pin 0]
      puts $channel ""
    }
    puts $channel [format "%-7s %-5s %-10s %-8s %-8s %s" {*}$pin]
  }
  close $channel
}

# Differences between a pin order file and the block's placed pins, one text a pin. Offsets, widths and
# depths count as equal within half a database unit.
proc compare_pin_order { path {block ""} } {
  if { $block eq "" } {
    set block [ord::get_db_block]
  }
  set half [expr { 0.5 / [$block getDbUnitsPerMicron] }]
  set placed {}
  foreach pin [block_pin_order $block] {
    dict set placed [lindex $pin 5] $pin
  }
  set faults {}
  foreach pin [read_pin_order $path] {
    set name [lindex $pin 5]
    if { ![dict exists $placed $name] } {
      lappend faults "$name is in the file but the block has no such port"
      continue
    }
    set actual [dict get $placed $name]
    dict unset placed $name
    lassign $pin edge layer offset width depth
    lassign $actual actual_edge actual_layer actual_offset actual_width actual_depth
    if { $edge ne $actual_edge || $layer ne $actual_layer } {
      lappend faults "$name is on the $actual_edge edge on $actual_layer, the file says $edge on $layer"
      continue
    }
    foreach quantity {offset width depth} {
      set want [set $quantity]
      set have [set actual_$quantity]
      if { abs($want - $have) > $half } {
        lappend faults "$name has $quantity $have um, the file says $want"
      }
    }
  }
  foreach name [dict keys $placed] {
    lappend faults "$name is placed but not in the file"
  }
  return $faults
}
