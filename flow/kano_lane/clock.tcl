proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_flop_arrival { property } {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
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

# SRAM clock pins
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_clocks [$inst findITerm clk]
  }
}

# BEFORE THE TREE
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them late. Their clock pins leave core_clk here, before the tree is built,
# and this same file hangs them back on the tree afterwards.
if { [[lindex $sram_clocks 0] getNet] ne "NULL" } {
  foreach pin $sram_clocks {
    $pin disconnect
  }
  utl::info FLW 920 "Clock: [llength $sram_clocks] SRAM clock pins taken off core_clk."
  return
}

# SRAM CLOCK BRANCH
# The SRAMs hang on a branch of their own that leaves core_clk ahead of the
# tree, with one buffer beside the clock port and one beside each SRAM.
set root [[$block findBTerm core_clk] getNet]
set tree_roots [lmap iterm [$root getITerms] { sta_pin $iterm }]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [[$block getCoreArea] yMin]

set branch [clock_buffer sram_clock_root BUFx12f_ASAP7_75t_L $root $port_x $port_y]
set index 0
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  $pin connect [clock_buffer sram_clock_$index BUFx4f_ASAP7_75t_L $branch $x $y]
  incr index
}

# CLOCK LEAD
# The SRAMs need 50 ps of hold on every input from a typical-only view. A lead
# of 60 ps at the fast corner over the mean flip-flop arrival stands in for
# hold buffers on about 430 SRAM input pins. Where the tree is too shallow to
# give it, the whole tree is pushed later by one buffer at a time.
set lead 60.0
set delay_cell [[[[sta::sta_to_db_pin [lindex $tree_roots 0]] getInst] getMaster] getName]
set port_location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]

# At most eight delay stages
set stages 0
while 1 {
  estimate_parasitics -placement
  set flop_arrival [mean_flop_arrival arrival_min_rise]
  set sram_arrival [tcl::mathfunc::max {*}[lmap pin $sram_clocks { get_property [sta_pin $pin] arrival_min_rise }]]
  if { $flop_arrival - $sram_arrival >= $lead || $stages == 8 } {
    break
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $tree_roots -location $port_location \
    -buffer_name clock_delay_$stages -net_name clock_delay_$stages
  [[sta::sta_to_db_pin [lindex $tree_roots 0]] getNet] setSigType CLOCK
  incr stages
}

set slow_lead [expr { [mean_flop_arrival arrival_max_rise] -
  [tcl::mathfunc::max {*}[lmap pin $sram_clocks { get_property [sta_pin $pin] arrival_max_rise }]] }]
utl::info FLW 921 [format "Clock: SRAMs lead the flip-flops by %.1f ps fast and %.1f ps slow, %d delay stages." \
  [expr { $flop_arrival - $sram_arrival }] $slow_lead $stages]
if { $flop_arrival - $sram_arrival < $lead } {
  utl::warn FLW 922 "Clock: the SRAM lead is short of $lead ps."
}

# TIMING WITH THE BUILT TREE
# Port budgets count from the clock arrival once the tree is built, so the SDC
# is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Timing after repair
report_worst_slack -max
report_worst_slack -min
report_tns
