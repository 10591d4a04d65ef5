read_db $::env(GOOD)
set block [ord::get_db_block]

# Overlapping banks
set banks [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "fakeram7_128x64" ? $inst : [continue] } }]
set first [lindex $banks 0]
set second [lindex $banks 1]
set box [$second getBBox]
$first setPlacementStatus PLACED
$first setLocation [$box xMin] [expr { [$box yMin] + 1000 }]
$first setPlacementStatus FIRM

# Floating supply pin
foreach iterm [$second getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
    break
  }
}

write_db $::env(BAD)
