source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib pin_order.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_middle [ord::dbu_to_microns [expr { ([$core yMin] + [$core yMax]) / 2 }]]

# SRAMs by type
set banks {}
set stores {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend banks [$inst getName] }
    fakeram_256x128 { lappend stores [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]

# PRECINCT BUFFER BANKS
# The banks stand in a column against the west edge, mirrored so that their
# pins face east into the logic. Each bank's rd_out[0] pin sits 48 nm above
# its lower edge, so abutted banks leave the router no legal way into it. The
# gap between banks is two row halos, which the keep-outs below fill.
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set bank_gap [expr { 2 * $::env(MACRO_ROWS_HALO_Y) }]
set column_height [expr { [llength $banks] * $bank_height + ([llength $banks] - 1) * $bank_gap }]
set y [expr { $core_middle - $column_height / 2 }]
foreach bank $banks {
  place_macro -macro_name $bank -location [list $core_left $y] -orientation MY
  set y [expr { $y + $bank_height + $bank_gap }]
}

# COUNT STORE
set store [lindex $stores 0]
set store_master [[$block findInst $store] getMaster]
set store_width [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]
place_macro -macro_name $store \
  -location [list [expr { $core_right - $store_width }] [expr { $core_middle - $store_height / 2 }]] \
  -orientation R0

# KEEP-OUTS
# Each keep-out matches the row halo that the tap cell step cuts around a macro.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach macro [concat $banks $stores] {
  set box [[$block findInst $macro] getBBox]
  create_blockage -inst $macro -region [list \
    [expr { max([ord::dbu_to_microns [$box xMin]] - $halo_x, $core_left) }] \
    [expr { [ord::dbu_to_microns [$box yMin]] - $halo_y }] \
    [expr { min([ord::dbu_to_microns [$box xMax]] + $halo_x, $core_right) }] \
    [expr { [ord::dbu_to_microns [$box yMax]] + $halo_y }]]
}

# PINS
# From the lane's pin order file: the south edge carries the spine's side (scan in, input beat,
# core_clk in the middle, credit, reset and test ports, scan out), the north edge the output beat.
place_pin_order $::env(PIN_ORDER_FILE)

# Every port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 911 "Port [$bterm getName] has no place on the lane edge."
  }
}
