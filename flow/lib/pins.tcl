proc place_pin_row { pins edge center pitch_tracks layer_name } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]

  # First pin on a track
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin lines step
  set pitch [expr { $pitch_tracks * $step }]
  set first [expr { [ord::microns_to_dbu $center] - ([llength $pins] - 1) * $pitch / 2 }]
  set first [expr { $origin + round(double($first - $origin) / $step) * $step }]

  # Pins are four widths deep, or deeper where the layer's minimum area asks for it.
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr { max(4 * $width, [$layer getArea] / $width) }]
  set inset [expr { [ord::microns_to_dbu $length] / 2 }]
  set y [expr { $edge eq "south" ? [$die yMin] + $inset : [$die yMax] - $inset }]

  set x $first
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list $width $length] -force_to_die_boundary
    incr x $pitch
  }
}
