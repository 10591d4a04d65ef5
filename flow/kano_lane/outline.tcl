set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Flops count at the area of their SDFH twin, which replaces them right after
# the floorplan is made.
set cell_area 0.0
set macro_area 0.0
set column_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regsub {^DFFHQN} [$master getName] SDFH scan_name] } {
    set master [$db findMaster $scan_name]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [$master getName] eq "fakeram7_128x64" } {
    incr column_height [$master getHeight]
  }
}

# SPARES
# The clusters that spares.tcl places after the power grid count in the cell area.
set spare_area 0.0
foreach {name count} [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_CELL) 1] {
  set master [$db findMaster $name]
  set spare_area [expr { $spare_area + $count * double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
}
set cell_area [expr { $cell_area + [tcl::mathop::* {*}$::env(SPARE_GRID)] * $spare_area }]

# OUTLINE
# The core takes the aspect ratio unless the column of precinct buffer banks
# is taller. Height is whole rows and width whole steps of 0.432 um, which is
# eight sites and nine M5 tracks.
# Row and site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set row_height [$site getHeight]
set width_step [expr { 8 * [$site getWidth] }]

set core_area [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) * $micron * $micron }]
set height [expr { max(sqrt($core_area * $::env(CORE_ASPECT_RATIO)), $column_height) }]
set height [expr { int(ceil($height / $row_height)) * $row_height }]
set width [expr { int(ceil($core_area / $height / $width_step)) * $width_step }]

# FROZEN OUTLINE
if { [info exists ::env(LANE_CORE_ROWS)] } {
  utl::info FLW 912 [format "Derived lane core %.3f x %.3f um, frozen core %d rows and %d steps." \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $::env(LANE_CORE_ROWS) $::env(LANE_CORE_STEPS)]
  set height [expr { $::env(LANE_CORE_ROWS) * $row_height }]
  set width [expr { $::env(LANE_CORE_STEPS) * $width_step }]
}

set margin [expr { round($::env(CORE_MARGIN) * $micron) }]
set ::env(DIE_AREA) [lmap value [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]] {
  ord::dbu_to_microns $value
}]
set ::env(CORE_AREA) [lmap value [list $margin $margin [expr { $width + $margin }] [expr { $height + $margin }]] {
  ord::dbu_to_microns $value
}]
unset ::env(CORE_UTILIZATION)

utl::info FLW 910 [format "Lane outline: cells %.1f um2, macros %.1f um2, die %s, utilization %.1f%%." \
  $cell_area $macro_area $::env(DIE_AREA) \
  [expr { 100.0 * ($cell_area + $macro_area) * $micron * $micron / $width / $height }]]
