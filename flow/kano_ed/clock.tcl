set block [ord::get_db_block]

# BEFORE THE TREE
# The fences end here. Clock buffers join no fence, and the tree builder's own legalization would
# refuse them inside one. This same file runs again after the tree.
if { [llength [$block getRegions]] } {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  utl::info FLW 941 "Fences removed before the clock tree."
  return
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that at_mean_arrival puts every port budget on the
# mean arrival at the registers before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper -setup
# Every scan input is a short hop from the previous flop of its chain, so hold repair needs about one
# buffer for each of the 7,300 top flops, more than the default allowance of a fifth of the cells.
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose

# Clock and hold buffers take their supply pins onto the grid.
global_connect
