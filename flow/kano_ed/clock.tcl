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
repair_timing_helper -hold
detailed_placement
check_placement -verbose
