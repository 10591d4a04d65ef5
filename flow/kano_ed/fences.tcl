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

# TIE CELLS OF PORTS
# The tie cells that hold the coefficient bits without a lane are made after the fences, and global
# placement may leave them over a lane. In top-place-spares-1 five stood over the east lanes, more
# than 100 rows from any row outside a fence, and detailed placement failed (DPL-0036). A tie cell
# that drives a port joins the fence on the port's side.
set die [$block getDieArea]
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set ties 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" ||
       [[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [llength [$net getBTerms]] } {
      set side [expr { [[[lindex [$net getBTerms] 0] getBBox] xMin] < $middle_x ? "west" : "east" }]
      [$block findGroup ${side}_group] addInst $inst
      incr ties
      break
    }
  }
}
utl::info FLW 984 "Fences: $ties tie cells of ports joined the fence on their port's side."

# Repair added buffers since the grid was built, and they take their supply pins onto it here.
global_connect
