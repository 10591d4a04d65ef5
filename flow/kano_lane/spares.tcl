source [file join [file dirname [info script]] .. lib spares.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns rows

# GRID OF CLUSTERS
# One cluster at the centre of each cell of an even grid over the core. A centre on an SRAM or its
# keep-out takes the nearest free sites beside it.
set record [open $::env(RESULTS_DIR)/spares.txt w]
puts $record "units [$block getDbUnitsPerMicron]"
set free [spare_rows $block {}]
set centres {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $columns) }]
    set y [expr { [$core yMin] + (2 * $row + 1) * [$core dy] / (2 * $rows) }]
    lappend centres [spare_cluster $block free spare_${row}_${column} $x $y $::env(SPARE_CELLS) \
      $::env(SPARE_TIE_CELL) $record]
  }
}
close $record

set cells [spare_lock $block]
set reach [spare_reach $block $centres [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
utl::info FLW 967 [format "Spares: %d cells in %d clusters, every row within %.1f um of a cluster centre." \
  $cells [llength $centres] $reach]
if { $reach > $::env(SPARE_REACH) } {
  utl::error FLW 968 "Spares: the grid leaves rows $reach um from a cluster, over SPARE_REACH."
}
