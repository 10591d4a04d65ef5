proc port_bits { port } {
  set block [ord::get_db_block]
  if { [$block findBTerm $port] ne "NULL" } {
    return [list $port]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^$port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index] } {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
