# FENCE MEMBERS
# Port buffers, entries, crossings and the repeaters of repair joined no fence. The detailed placer
# keeps every cell outside a fence out of it, so a movable cell that stands inside a fence joins it,
# and the cells in the channels stay repeaters.
set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 940 "Fences: $joined cells joined the fence they stand in."

# Repair added buffers since the grid was built, and they take their supply pins onto it here.
global_connect
