# CHANNEL ENTRIES
# The entry buffers were held in place through placement and the tree. Timing repair resizes them from
# here on, and a resized buffer that cannot move overlaps its neighbour, so they are released.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 945 "Route: $released channel entry buffers released."
