# WIRE PATHS
# Returns the paths of a routed wire as {layer type rule steps}, with NULL for a path without a rule.
# The detailed router writes each segment and via as a path of its own, so junctions are not read and
# a wire that has them fails.
proc wire_paths { wire } {
  # The decoder hands out a patch's offsets by reference only, so they come from the raw encoding.
  set patches {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 0x1f) == 14 } {
      lappend patches [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
        [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set patch 0
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      if { [llength $path] } {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
    } elseif { $opcode == $::odb::dbWireDecoder_RULE } {
      lset path 2 [$decoder getRule]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT } {
      lset path 3 end+1 [concat POINT [$decoder getPoint]]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      lset path 3 end+1 [concat POINT_EXT [$decoder getPoint_ext]]
    } elseif { $opcode == $::odb::dbWireDecoder_VIA } {
      lset path 3 end+1 [list VIA [$decoder getVia]]
    } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      lset path 3 end+1 [list TECH_VIA [$decoder getTechVia]]
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      lset path 3 end+1 [concat RECT [lindex $patches $patch]]
      incr patch
    } elseif { $opcode == $::odb::dbWireDecoder_ITERM } {
      lset path 3 end+1 [list ITERM [$decoder getITerm]]
    } elseif { $opcode == $::odb::dbWireDecoder_BTERM } {
      lset path 3 end+1 [list BTERM [$decoder getBTerm]]
    } else {
      utl::error FLW 990 "Wire of [[$wire getNet] getName]: opcode $opcode is not read."
    }
  }
  if { [llength $path] } {
    lappend paths $path
  }
  if { $patch != [llength $patches] } {
    utl::error FLW 991 "Wire of [[$wire getNet] getName]: [llength $patches] patches, $patch read."
  }
  rename $decoder {}
  return $paths
}

# Replaces the wire of a net by the given paths.
proc write_wire_paths { net paths } {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer type rule steps
    if { $rule eq "NULL" } {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    # Three arguments reach the addPoint with an extension. Tcl cannot pass the one with a property.
    foreach step $steps {
      set values [lrange $step 1 end]
      switch [lindex $step 0] {
        POINT { $encoder addPoint {*}$values }
        POINT_EXT { $encoder addPoint {*}$values }
        VIA { $encoder addVia {*}$values }
        TECH_VIA { $encoder addTechVia {*}$values }
        RECT { $encoder addRect {*}$values }
        ITERM { $encoder addITerm {*}$values }
        BTERM { $encoder addBTerm {*}$values }
      }
    }
  }
  $encoder end
  rename $encoder {}
}
