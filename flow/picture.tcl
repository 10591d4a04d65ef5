read_db $::env(PICTURE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# REGION COLOURS
# PICTURE_COLOUR=regions fills the lanes in blue and colours the top's own cells: the west region green,
# the east region yellow, the channel repeaters cyan, the channel entries magenta and the spares red.
# Clock tree synthesis removes the fences, so a cell in neither west_group nor east_group is classed by
# where it stands against the lane columns. Without it, only the spares are coloured.
if { [info exists ::env(PICTURE_COLOUR)] && $::env(PICTURE_COLOUR) eq "regions" } {
  gui::set_display_controls "Layers/*" visible false

  set block [ord::get_db_block]
  set lanes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
  set row_west [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
  set row_east [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
  set highlights {west 0 east 1 channel 2 entry 3 spare 4 lane 7}
  set counts {west 0 east 0 channel 0 entry 0 spare 0 lane 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set class lane
    } elseif { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
      continue
    } elseif { [string match spare_* [$inst getName]] } {
      set class spare
    } elseif { [regexp {^(spine|north|south)_entry_} [$inst getName]] } {
      set class entry
    } elseif { [$inst getGroup] ne "NULL" } {
      set class [string map {_group ""} [[$inst getGroup] getName]]
    } elseif { [[$inst getBBox] xMax] <= $row_west } {
      set class west
    } elseif { [[$inst getBBox] xMin] >= $row_east } {
      set class east
    } else {
      set class channel
    }
    gui::highlight_inst [$inst getName] [dict get $highlights $class]
    dict incr counts $class
  }
  utl::info FLW 980 "Cells by class: [dict get $counts west] west, [dict get $counts east] east,\
    [dict get $counts channel] channel, [dict get $counts entry] entries, [dict get $counts spare] spares,\
    [dict get $counts lane] lanes."
} else {
  # SPARES
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      gui::highlight_inst [$inst getName] 4
    }
  }
}

# A full view needs an explicit area when no window is open. PICTURE_AREA, four numbers in um, gives a
# part of the die instead.
if { [info exists ::env(PICTURE_AREA)] } {
  set area $::env(PICTURE_AREA)
}
set pixels [expr { [info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 450 }]
set height [expr { [lindex $area 3] - [lindex $area 1] }]
save_image -resolution [expr { $height / double($pixels) }] -area $area $::env(PICTURE_PNG)
