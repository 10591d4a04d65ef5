proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mean arrival at the top's flip-flops, on one side of the die's middle or on both
proc mean_flop_arrival { property { side both } } {
  set die [[ord::get_db_block] getDieArea]
  set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    set west [expr { [lindex [$inst getLocation] 0] < $middle_x }]
    if { $side eq "both" || ($side eq "west") == $west } {
      lappend arrivals [get_property $pin $property]
    }
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc clock_buffer { name cell input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set block [ord::get_db_block]

# Lane clock pins
set lane_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "kano_lane" } {
    lappend lane_clocks [$inst findITerm core_clk]
  }
}

# BEFORE THE TREE
# The fences end here. Clock buffers join no fence, and the tree builder's own legalization would
# refuse them inside one. The lanes' clock pins leave core_clk too, because the tree builder would
# put them on a macro tree of their own with no regard to the lanes' own insertion delay. This same
# file runs again after the tree and builds the lanes' branch.
if { [llength [$block getRegions]] } {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  foreach pin $lane_clocks {
    $pin disconnect
  }
  utl::info FLW 941 "Fences removed and [llength $lane_clocks] lane clock pins taken off core_clk before the tree."

  # CLOCK ENTRY
  # The port is driven by no more than a BUFx2, which gave the root wires a slew of 400 ps at SS. A
  # BUFx24 beside the pin takes over every load of the port and becomes the root of the tree and of
  # the lanes' branch.
  set port_net [[$block findBTerm core_clk] getNet]
  set loads [$port_net getITerms]
  set port_box [[$block findBTerm core_clk] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set entry_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
  set entry_y [expr { [[$block getCoreArea] yMax] - 2 * $row_height }]
  set entry_net [clock_buffer core_clk_entry BUFx24_ASAP7_75t_L $port_net $entry_x $entry_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $entry_net
  }
  utl::info FLW 946 "Clock entry buffer takes [llength $loads] loads off the core_clk port."

  # CLOCK GATES
  # The wrapper's ICGx1 (RVT) drives its branch with a slew of 70 ps at SS and is two and a half times
  # slower there than at FF, against one and a half times for the tree's buffers. The tree balanced the
  # gated and the direct registers at SS with delay buffers, which left the direct ones 70 to 100 ps late
  # at FF. The gates take the stronger LVT cell of the same function before the tree is built.
  set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  set gates 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  utl::info FLW 949 "Clock: $gates clock gates to ICGx2_ASAP7_75t_L."

  # REGION BRANCHES
  # Each region gets a root buffer at its middle, fed from the entry along the north channel through
  # repeaters about 60 um apart, and the tree builder grows a compact tree below each root. One tree
  # over both regions hung the register clusters in the far corners on leaf wires of 200 um, which
  # put them 190 ps after the mean.
  set lanes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
  set row_west [tcl::mathfunc::min {*}[lmap lane $lanes { [$lane getBBox] xMin }]]
  set row_east [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] xMax }]]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set trunk_y [expr { $entry_y - 2 * $row_height }]
  set step [ord::microns_to_dbu 60]
  foreach side {west east} region_x [list [expr { ([$core xMin] + $row_west) / 2 }] [expr { ($row_east + [$core xMax]) / 2 }]] {
    set points {}
    set direction [expr { $region_x < $entry_x ? -1 : 1 }]
    for { set x [expr { $entry_x + $direction * $step }] } { $direction * ($region_x - $x) > 0 } { incr x [expr { $direction * $step }] } {
      lappend points [list $x $trunk_y]
    }
    for { set y $trunk_y } { $y - $middle_y > $step } { incr y [expr { -$step }] } {
      lappend points [list $region_x $y]
    }
    set net $entry_net
    set index 0
    foreach point $points {
      set net [clock_buffer ${side}_clock_trunk_$index BUFx12f_ASAP7_75t_L $net {*}$point]
      incr index
    }
    dict set region_nets $side [clock_buffer ${side}_clock_root BUFx12f_ASAP7_75t_L $net $region_x $middle_y]
  }

  set moved {west 0 east 0}
  foreach iterm $loads {
    set side [expr { [lindex [[$iterm getInst] getLocation] 0] < $middle_x ? "west" : "east" }]
    $iterm disconnect
    $iterm connect [dict get $region_nets $side]
    dict incr moved $side
  }
  utl::info FLW 947 "Clock: [dict get $moved west] west and [dict get $moved east] east sinks on their region roots."
  return
}

# LANE CLOCK BRANCH
# The branch leaves core_clk beside its port at the middle of the north edge, runs down over the
# middle of the north row on M7 to a buffer in the spine, and from there along the spine to one tap
# for each column of lanes. Each tap sits between the north and the south lane's clock pin.
set root [[[$block findInst core_clk_entry] findITerm Y] getNet]
set tree_roots [lmap iterm [$root getITerms] { expr { [$iterm isInputSignal] ? [sta_pin $iterm] : [continue] } }]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { [$core yMax] - 6 * $row_height }]
set spine_y [expr { ([$die yMin] + [$die yMax]) / 2 - $row_height }]

set trunk [clock_buffer lane_clock_root BUFx12f_ASAP7_75t_L $root $port_x $port_y]
set spine [clock_buffer lane_clock_spine BUFx12f_ASAP7_75t_L $trunk $port_x $spine_y]

set columns {}
foreach pin $lane_clocks {
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
}
set index 0
foreach x [lsort -integer [dict keys $columns]] {
  set tap [clock_buffer lane_clock_tap_$index BUFx8_ASAP7_75t_L $spine $x $spine_y]
  foreach pin [dict get $columns $x] {
    $pin connect $tap
  }
  incr index
}
utl::info FLW 942 "Clock: lane branch with $index column taps for [llength $lane_clocks] lanes."

# BALANCE THE REGIONS
# The later region sets the pace. One buffer at a time goes ahead of the other region's root, until
# the two means are within 15 ps at the slow corner.
set region_stages {west 0 east 0}
while 1 {
  estimate_parasitics -placement
  set west_arrival [mean_flop_arrival arrival_max_rise west]
  set east_arrival [mean_flop_arrival arrival_max_rise east]
  set early [expr { $west_arrival < $east_arrival ? "west" : "east" }]
  if { abs($west_arrival - $east_arrival) < 15.0 || [dict get $region_stages $early] == 8 } {
    break
  }
  set root_input [sta_pin [[$block findInst ${early}_clock_root] findITerm A]]
  set root_box [[$block findInst ${early}_clock_root] getBBox]
  set stage [dict get $region_stages $early]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $root_input] \
    -location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]] \
    -buffer_name ${early}_clock_delay_$stage -net_name ${early}_clock_delay_$stage
  [[sta::sta_to_db_pin $root_input] getNet] setSigType CLOCK
  dict incr region_stages $early
}
utl::info FLW 948 [format "Clock: west flip-flops at %.1f ps and east at %.1f ps (slow), %d west and %d east delay stages." \
  $west_arrival $east_arrival [dict get $region_stages west] [dict get $region_stages east]]

# BALANCE AGAINST THE LANES
# The lane flip-flops see the branch's arrival at the lane pin plus the lane's own insertion delay,
# which the lane's views step wrote. One buffer at a time goes ahead of the later side, until the lane
# and top flip-flops are within one stage at the slow corner.
set file [open $::env(LANE_VIEWS)/kano_lane_latency_slow.txt]
set lane_latency [string trim [read $file]]
close $file
set delay_cell BUFx4f_ASAP7_75t_L
set port_location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
set spine_location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $spine_y]]
set spine_input [sta_pin [[$block findInst lane_clock_spine] findITerm A]]

# At most twelve delay stages
set top_stages 0
set lane_stages 0
while 1 {
  estimate_parasitics -placement
  set top_arrival [mean_flop_arrival arrival_max_rise]
  set lane_pin_arrival [tcl::mathfunc::max {*}[lmap pin $lane_clocks { get_property [sta_pin $pin] arrival_max_rise }]]
  set difference [expr { $top_arrival - $lane_pin_arrival - $lane_latency }]
  if { abs($difference) < 15.0 || $top_stages + $lane_stages == 12 } {
    break
  }
  if { $difference > 0 } {
    insert_buffer -buffer_cell $delay_cell -load_pins [list $spine_input] -location $spine_location \
      -buffer_name lane_clock_delay_$lane_stages -net_name lane_clock_delay_$lane_stages
    [[sta::sta_to_db_pin $spine_input] getNet] setSigType CLOCK
    incr lane_stages
  } else {
    insert_buffer -buffer_cell $delay_cell -load_pins $tree_roots -location $port_location \
      -buffer_name clock_delay_$top_stages -net_name clock_delay_$top_stages
    [[sta::sta_to_db_pin [lindex $tree_roots 0]] getNet] setSigType CLOCK
    incr top_stages
  }
}
utl::info FLW 943 [format \
  "Clock: lane flip-flops at %.1f ps and top flip-flops at %.1f ps (slow), %d lane and %d top delay stages." \
  [expr { $lane_pin_arrival + $lane_latency }] $top_arrival $lane_stages $top_stages]
if { abs($difference) >= 15.0 } {
  utl::warn FLW 944 "Clock: lanes and top differ by [format %.1f $difference] ps."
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
