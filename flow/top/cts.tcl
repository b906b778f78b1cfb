# Clock tree of the top: our own trunk to the branches, the builder's tree
# behind a delay chain for the top's flops, then repair

source flow/top/load_scenes.tcl
load_mode func $::env(SDC)

proc place_buffer {name master x y input {output ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  $inst setLocation [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site) * $site}] \
    [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / $row) * $row}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Branch clock pins, west to east
set clock_net [$block findNet clk]
set branch_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend branch_pins [list {*}[centre_of $iterm] $iterm]
  }
}
set branch_pins [lsort -real -index 0 $branch_pins]
if {[llength $branch_pins] != 4} {
  error "expected four branch clock pins on clk, found [llength $branch_pins]"
}

# The top's flops move to their own net
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
set top_sinks 0
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $top_net
    incr top_sinks
  }
}

# Trunk, mirrored about the root: arms west and east to a fork between each
# pair of branches, then sub-arms to the pins. Arms are cut into equal
# segments no longer than trunk_segment.
lassign [lindex $branch_pins 0] x0 pin_y
set x1 [lindex $branch_pins 1 0]
set x2 [lindex $branch_pins 2 0]
set x3 [lindex $branch_pins 3 0]
set trunk_y [expr {$pin_y + $trunk_rise}]
set root_x [expr {($x0 + $x3) / 2.0}]
set forks [list [expr {($x0 + $x1) / 2.0}] [expr {($x2 + $x3) / 2.0}]]

set root [place_buffer clk_trunk_root $trunk_fork_cell $root_x $trunk_y $clock_net]
set trunk_cells [list $root]

proc run_arm {name from_x to_x y input} {
  set length [expr {abs($to_x - $from_x)}]
  set segments [expr {max(1, int(ceil($length / $::trunk_segment - 1e-6)))}]
  set net $input
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / double($segments)}]
    set inst [place_buffer ${name}_$index $::trunk_cell $x $y $net]
    lappend ::trunk_cells $inst
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

foreach side {west east} fork_x $forks pair {{0 1} {2 3}} {
  set arm_end [run_arm clk_trunk_$side $root_x $fork_x $trunk_y [[$root findITerm X] getNet]]
  set fork [place_buffer clk_trunk_${side}_fork $trunk_fork_cell $fork_x $trunk_y $arm_end]
  lappend trunk_cells $fork
  foreach index $pair {
    lassign [lindex $branch_pins $index] pin_x pin_y iterm
    set arm_end [run_arm clk_trunk_branch$index $fork_x $pin_x $trunk_y [[$fork findITerm X] getNet]]
    set driver [place_buffer clk_trunk_branch${index}_pin $trunk_cell $pin_x $trunk_y $arm_end]
    lappend trunk_cells $driver
    $iterm disconnect
    $iterm connect [[$driver findITerm X] getNet]
  }
}

# Head of the top's own subtree, a row above the root. The delay chain goes in
# ahead of it once the subtree is built.
set head_y [expr {$trunk_y + $row_height}]
set head [place_buffer clk_top_head $trunk_cell $root_x $head_y [[$root findITerm X] getNet] $top_net]
puts "trunk: [llength $trunk_cells] buffers and the head, $top_sinks flops on clk_top"

global_connect
detailed_placement
foreach inst [concat $trunk_cells $head] {
  $inst setPlacementStatus FIRM
}

# Trees behind the clock gates first, then the tree of the top's own flops and
# gates, which then counts each gate's subtree into its balance. Built in one
# run, the gated branches came up to 0.98 ns apart from the rest. Leaves drive
# at most 8 pins, the libraries' fanout limit.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
      lappend gated_nets [$net getName]
    }
  }
}
puts "gated clock nets: [llength $gated_nets]"

# A gate drives a net of few flops with no tree below it, and its weak output
# came out up to 0.1 ns later after the route than the tree's estimate: such
# nets get one buffer below the gate.
set buffered {}
foreach name $gated_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] - 1 <= $gated_net_buffer_limit} {
    insert_buffer -buffer_cell $gated_net_buffer -net $name -buffer_name ${name}_buffer -net_name ${name}_buffered
    lappend buffered $name
  }
}
foreach inst [$block getInsts] {
  if {[string match *_buffer* [$inst getName]] && [lsearch -exact $buffered [[[$inst findITerm A] getNet] getName]] >= 0} {
    set net [[$inst findITerm X] getNet]
    $net setSigType CLOCK
    lappend gated_nets [$net getName]
  }
}
if {[llength $buffered]} {
  detailed_placement
}
puts "gated clock nets with a buffer below the gate: [llength $buffered]"
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 {*}[clock_tree_limits $top_tree_max_skew $top_tree_useful_skew]
}
clock_tree_synthesis -clk_nets clk_top -sink_clustering_size 8 {*}[clock_tree_limits $top_tree_max_skew $top_tree_useful_skew]
propagate_clocks
estimate_parasitics -placement

# Delay chain: buffers ahead of the head, each a row further north, until the
# flops' mean arrival at the slow corner is nearest the branch pins' plus the
# branch latency
proc chain_error {} {
  set pins [mean [lmap index {0 1 2 3} {mean [branch_arrival $index func_slow]}]]
  expr {[mid_mean [top_arrivals func_slow]] - $pins - [branch_latency] + $::top_tree_route_lead}
}
proc add_chain_buffer {index} {
  set inst [insert_buffer -buffer_cell $::chain_cell -load_pins clk_top_head/A \
    -location [list $::root_x [expr {$::head_y + $index * $::row_height}]] \
    -buffer_name clk_top_chain$index -net_name clk_top_chain$index]
  estimate_parasitics -placement
  return $inst
}

set before [chain_error]
set chain {}
set step 0
if {$before < 0} {
  lappend chain [add_chain_buffer 1]
  set step [expr {[chain_error] - $before}]
  if {$step <= 0} {
    error "a chain buffer moved the top's flops by [format %.3f $step] ns"
  }
  set wanted [expr {max(1, int(round(-$before / $step)))}]
  for {set index 2} {$index <= $wanted} {incr index} {
    lappend chain [add_chain_buffer $index]
  }
  while {[chain_error] < -$step / 2 && [llength $chain] < 2 * $wanted} {
    lappend chain [add_chain_buffer [expr {[llength $chain] + 1}]]
  }
}
puts [format "delay chain: %d buffers of %.3f ns; flops %.3f ns from the branch registers at the slow corner, %.3f ns before" \
  [llength $chain] $step [chain_error] $before]

# Trunk, chain and head stay as they are from here on
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_top_chain* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend trunk_cells $inst
  }
}
foreach inst [concat $trunk_cells $head] {
  set_dont_touch [$inst getName]
}
foreach inst $trunk_cells {
  set_dont_touch [[[$inst findITerm X] getNet] getName]
}

# Repair with the port budgets on the tree, func first
load_mode func $::env(SDC)
propagate_clocks
estimate_parasitics -placement
stand_in_branch_clocks
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

# Shift adds its own scenes: the scan paths get hold repair only there.
load_mode shift $::env(SHIFT_SDC)
propagate_clocks
estimate_parasitics -placement
stand_in_branch_clocks
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

detailed_placement
check_placement
estimate_parasitics -placement
stand_in_branch_clocks
clock_report 4_1_cts

source flow/top/timing_report.tcl
source flow/common/save.tcl
