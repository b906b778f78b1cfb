# The top with both corners loaded, for the stages from the clock tree on

source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# Each corner is a scene with its own copy of the mode's constraints, so that a
# setting can differ by corner. Cells come from the slow files, read first.
set slow_libs [concat $::env(BRANCH_LIB_FILES) $::env(LIB_FILES)]
set fast_libs [concat $::env(BRANCH_FAST_LIB_FILES) $::env(FAST_LIB_FILES)]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(RC_FILE)
set_dont_use $dont_use_cells
keep_port_buffers
repair_area_allowance
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Branch latency, clock pin to registers: the rising clock tree path of the
# clock pin in a timing view, at a given slew on the pin. A view written
# before the branch has its tree gives 0 there, and we take the plan's figure.
proc view_latency {view slew {side max}} {
  set handle [open $view]
  set lines [split [read $handle] \n]
  close $handle
  set at [lsearch -regexp $lines {pin\("?clk"?\)}]
  set at [lsearch -start $at -regexp $lines "timing_type : ${side}_clock_tree_path"]
  set at [lsearch -start $at -regexp $lines {cell_rise\(}]
  if {$at < 0 || ![regexp {cell_rise\((\w+)\)} [lindex $lines $at] match template]} {
    error "$view: clk has no ${side}_clock_tree_path"
  }
  set at [lsearch -start $at -regexp $lines {values\(}]
  regexp {values\("([^"]+)"} [lindex $lines $at] match values
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [lsearch -regexp $lines "lu_table_template\\($template\\)"]
  set at [lsearch -start $at -regexp $lines {index_1\(}]
  regexp {index_1\("([^"]+)"} [lindex $lines $at] match index
  set index [split $index ,]
  for {set step 1} {$step < [llength $index] - 1 && $slew > [lindex $index $step]} {incr step} {}
  set x0 [lindex $index $step-1]
  set x1 [lindex $index $step]
  set y0 [lindex $values $step-1]
  set y1 [lindex $values $step]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set branch_view_has_tree [expr {[view_latency [lindex $::env(BRANCH_LIB_FILES) 0] 0] > 0}]

# The latency at the slew that the branch clock pins have now: the middle of
# the branch's earliest and latest registers, so that the top's flops stand in
# the middle of the branches' window. The latest alone put them 0.5 ns after
# the branches' mean in the flat timing.
proc branch_latency {{corner slow}} {
  if {!$::branch_view_has_tree} {
    return $::branch_latency_plan
  }
  set slew [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {get_property [get_pins u_branch$index/clk] slew_max}]]
  set views [dict create slow $::env(BRANCH_LIB_FILES) fast $::env(BRANCH_FAST_LIB_FILES)]
  set view [lindex [dict get $views $corner] 0]
  expr {([view_latency $view $slew min] + [view_latency $view $slew max]) / 2.0}
}

# Scenes MODE_slow and MODE_fast, each with its own copy of the SDC. Once the
# tree stands, the port budgets follow its mean arrival.
proc load_mode {mode sdc} {
  set ::clock_tree_built [expr {[[ord::get_db_block] findNet clk_top] ne "NULL"}]
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    if {$scene ni [scene_names]} {
      set_mode $scene
      define_scene $scene -mode $scene -liberty [set ::${corner}_libs]
    }
    read_sdc -mode $scene $sdc
  }
}

proc scene_names {} {
  lmap scene [get_scenes] {get_name $scene}
}

proc propagate_clocks {} {
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    set_propagated_clock [all_clocks]
  }
}

# Arrival {early late} of the rising clock edge at a pin, in one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
    error "no rising clock arrival at $pin in $scene: $text"
  }
  list $early $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc mid_mean {pairs} {
  mean [lmap pair $pairs {mean $pair}]
}

# Clock pins of the top's own flops, and their arrivals {early late} in a scene
proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc top_arrivals {scene} {
  lmap pin [top_clock_pins] {clock_arrival [get_full_name $pin] $scene}
}

# Arrival at a branch clock pin. A view without the branch's tree loads the pin
# with the branch's unbuffered clock net (7.6 pF), which no real pin will
# carry, so there we take the pin driver's input plus one stage of the trunk.
proc branch_arrival {index scene} {
  if {$::branch_view_has_tree} {
    return [clock_arrival u_branch$index/clk $scene]
  }
  set block [ord::get_db_block]
  set input [[$block findInst clk_trunk_branch${index}_pin] findITerm A]
  set before [[[[$input getNet] getFirstOutput] getInst] getName]
  lassign [clock_arrival clk_trunk_branch${index}_pin/A $scene] early late
  lassign [clock_arrival $before/A $scene] early_before late_before
  list [expr {2 * $early - $early_before}] [expr {2 * $late - $late_before}]
}

# A view without the branch's tree times the branch registers at the clock
# pin. Until the routed view comes, each branch clock pin is timed as ideal at
# its arrival plus the branch latency, with the derates, in every scene. At
# the fast corner the branch latency scales as the top's own chain and tree
# do from the pins to the flops.
proc stand_in_branch_clocks {} {
  if {$::branch_view_has_tree || [[ord::get_db_block] findNet clk_top] eq "NULL"} {
    return
  }
  set scenes [scene_names]
  set offsets {}
  foreach scene $scenes {
    set top [mean [lmap pair [top_arrivals $scene] {mean $pair}]]
    set pins [mean [lmap index {0 1 2 3} {mean [branch_arrival $index $scene]}]]
    dict set offsets $scene [expr {$top - $pins}]
  }
  foreach scene $scenes {
    set latency [expr {$::branch_latency_plan * [dict get $offsets $scene] / [dict get $offsets [regsub {_fast$} $scene _slow]]}]
    set_mode $scene
    set clock [lindex [all_clocks] 0]
    foreach index {0 1 2 3} {
      lassign [branch_arrival $index $scene] early late
      set early [expr {$early + 0.95 * $latency}]
      set late [expr {$late + 1.05 * $latency}]
      set_clock_latency -min -clock $clock $early [get_pins u_branch$index/clk]
      set_clock_latency -max -clock $clock $late [get_pins u_branch$index/clk]
      puts [format "%s: u_branch%d/clk timed as ideal at %.3f to %.3f ns, branch latency %.3f ns" $scene $index $early $late $latency]
    }
  }
}

# Worst slack, total negative slack and failing endpoints of one scene, side
# max (setup) or min (hold)
proc scene_slack {scene side} {
  with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -digits 4 -no_line_splits}
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line match slack state]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if {$worst eq ""} {
    error "no $side paths reported in $scene"
  }
  list $worst $total $failing
}

# Insertion and skew of the top's own flops, and the branch clock pins
proc clock_report {stage} {
  set report [open $::env(REPORTS)/${stage}_clock.rpt w]
  if {$::branch_view_has_tree} {
    puts $report [format "branch latency %.3f ns, from the branch's slow timing view at the pins' slew" [branch_latency]]
  } else {
    puts $report [format "branch latency %.3f ns, from the plan: the branch view has no clock tree" [branch_latency]]
    puts $report "branch pin arrivals are the pin driver's input plus one trunk stage"
  }
  foreach scene [scene_names] {
    set arrivals [top_arrivals $scene]
    set early [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
    set late [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    set centre [mid_mean $arrivals]
    puts $report ""
    puts $report "$scene, derates included, ns"
    set middles [lmap pair $arrivals {mean $pair}]
    set ranked [lsort -real -index 1 [lmap pin [top_clock_pins] middle $middles {list [get_full_name $pin] $middle}]]
    puts $report [format "  top flops (%d): earliest %.3f, latest %.3f, mean %.3f" [llength $arrivals] $early $late $centre]
    puts $report [format "  top flops' skew %.3f midway between early and late, %.3f latest late to earliest early" \
      [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] [expr {$late - $early}]]
    set pins {}
    foreach index {0 1 2 3} {
      lassign [branch_arrival $index $scene] pin_early pin_late
      lappend pins [expr {($pin_early + $pin_late) / 2}]
      puts $report [format "  u_branch%d/clk: %.3f to %.3f" $index $pin_early $pin_late]
    }
    puts $report [format "  branch pins: spread %.3f, mean %.3f; top flops' mean less pins' mean %.3f" \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] [mean $pins] [expr {$centre - [mean $pins]}]]
    puts $report [format "  earliest flops: %s" [join [lmap entry [lrange $ranked 0 2] {format "%s %.3f" {*}$entry}] ", "]]
    puts $report [format "  latest flops: %s" [join [lmap entry [lrange $ranked end-2 end] {format "%s %.3f" {*}$entry}] ", "]]
    if {$::branch_view_has_tree} {
      set latency [branch_latency [lindex [split $scene _] end]]
      puts $report [format "  branch latency in this corner's view %.3f; top flops' mean less branch registers' %.3f" \
        $latency [expr {$centre - [mean $pins] - $latency}]]
    }
  }
  close $report
}
