# Moves the lane's in_valid pin one M5 track east along the south edge, for the pin order check.
read_db $::env(GOOD)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [expr { [$layer getPitchX] }]
set xmin [expr { [$box xMin] + $step }]
set ymin [$box yMin]
set xmax [expr { [$box xMax] + $step }]
set ymax [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm in_valid]]
odb::dbBox_create $bpin $layer $xmin $ymin $xmax $ymax
$bpin setPlacementStatus PLACED
write_db $::env(BAD)
