# Branch clock tree, then setup and hold repair at both corners in both modes

source flow/branch/settings.tcl
source flow/common/load_corners.tcl
source flow/common/clock_report.tcl
source flow/common/scene_report.tcl
source $::env(LAYOUT_HOOKS)

read_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]

proc master_area {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# A flop's clock pin, or those of the flops behind a buffer
proc read_data_clocks {iterm} {
  set pins {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend pins "[$inst getName]/CLK"
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[read_data_clocks [$inst findITerm X]]
    }
  }
  return $pins
}

# Local clock of each SRAM: one buffer drives the macro's clock pin, the
# flops that take its read data and the wrapper's clock inverter, so the tree
# grows the three from one branch. dont_touch keeps the buffer in the tree.
set sram_report [open $::env(REPORTS)/4_1_sram_clocks.rpt w]
puts $sram_report [format "%-40s %-24s %s" wrapper buffer "loads (clock pin, read-data flops, inverter)"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[read_data_clocks $iterm]
    }
  }
  set inverter [$block findInst $wrapper.u_clock_inverter.u_cell]
  if {$inverter eq "NULL" || [llength $flops] == 0} {
    error "cts: [$inst getName] has no clock inverter or no read-data flops"
  }
  set loads [concat [list [$inst getName]/A_CLK] [lsort -unique $flops] [list [$inverter getName]/A]]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $loads] \
    -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  puts $sram_report [format "%-40s %-24s 1 + %d + 1" [string map {\\ ""} $wrapper] [get_full_name $buffer] [llength [lsort -unique $flops]]]
}
close $sram_report
detailed_placement

# Trees behind the clock gates first, then the tree from the clock port,
# which then counts each gate's subtree into its balance.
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
puts "cts: [llength $gated_nets] gated clock nets"
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cts_cluster_size {*}[clock_tree_limits $cts_max_skew]
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[clock_tree_limits $cts_max_skew]
report_cts -out_file $::env(REPORTS)/4_1_cts.rpt

# Useful skew for the butterflies' rounding registers. Their paths from the
# twiddle registers are the branch's longest, and with the detector's repeat
# check the tree clocked them up to 0.17 ns ahead of the twiddles, which left
# the routed branch 0.074 ns short. A buffer on each of their leaf nets gives
# that back, and their own paths out kept 0.28 ns.
set rounding_pins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_transform.g_half* $name] && [string first .u_butterfly.g_half_rate.rounded $name] >= 0} {
    set iterm [$inst findITerm CLK]
    dict lappend rounding_pins [[$iterm getNet] getName] [string map {[ \\[ ] \\]} $name]/CLK
  }
}
set index 0
dict for {net pins} $rounding_pins {
  set buffer [insert_buffer -buffer_cell $useful_skew_buffer -load_pins [get_pins $pins] \
    -buffer_name rounding_clock_$index -net_name rounding_clock_$index]
  set_dont_touch $buffer
  incr index
}
puts "cts: rounding registers on [dict size $rounding_pins] leaf nets behind a buffer each"
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# repair: setup, then hold with a margin, in all four scenes
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# hold buffers: every cell that the hold repair added
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set area [master_area $inst]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_report [open $::env(REPORTS)/4_1_hold_buffers.rpt w]
puts $hold_report [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $hold_report

estimate_parasitics -placement
report_clock_sinks func slow $::env(REPORTS)/4_1_clock_sinks.rpt
report_scenes 4_1_cts
source flow/common/save.tcl
