# Hand-off views of kielce_bdc in a fresh session, one corner, as the chip reads them.
# HANDOFF_VIEW=abstract places the block's LEF and Liberty under a stand-in chip;
# HANDOFF_VIEW=netlist links the block's netlist with the branch's views and its SPEF.

set view $::env(HANDOFF_VIEW)
set corner $::env(CORNER)
set top_views $::env(HANDOFF_DIR)/kielce_bdc
set branch_views $::env(HANDOFF_DIR)/bdc_branch
set sdc $top_views/kielce_bdc_func.sdc
set tag "handoff_check $corner $view"

proc need {args} {
  foreach file $args {
    if {![file isfile $file]} {
      error "$::tag: missing view $file"
    }
  }
}

# views of the level
if {$view eq "abstract"} {
  set lefs [list $::env(TECH_LEF) $::env(CELL_LEF) $top_views/kielce_bdc.lef]
  set libs [concat $::env(LIB_FILES) [list $top_views/kielce_bdc_$corner.lib]]
  need {*}$lefs {*}$libs $sdc
} elseif {$view eq "netlist"} {
  set lefs [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(SRAM_LEFS) [list $branch_views/bdc_branch.lef]]
  set libs [concat $::env(LIB_FILES) [list $branch_views/bdc_branch_$corner.lib]]
  set netlist $top_views/kielce_bdc.v
  set spef $top_views/kielce_bdc_$corner.spef
  need {*}$lefs {*}$libs $netlist $spef $sdc
} else {
  error "$tag: HANDOFF_VIEW is abstract or netlist"
}

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}

# Stand-in chip: one instance of the block, every signal pin of its LEF on a
# port of the same name, so that the block's own SDC applies to the chip's ports.
if {$view eq "abstract"} {
  set master [[ord::get_db] findMaster kielce_bdc]
  if {$master eq "NULL"} {
    error "$tag: no macro kielce_bdc in [lindex $lefs end]"
  }
  set buses [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict lappend buses $name {*}$bit
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  file mkdir $::env(OUT)
  set wrapper $::env(OUT)/kielce_chip.v
  set handle [open $wrapper w]
  puts $handle "module kielce_chip ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  kielce_bdc u_bdc (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design kielce_chip
} else {
  read_verilog $netlist
  link_design kielce_bdc
}

# Link check. A cell with a LEF but no Liberty links as a box without timing,
# so every master in use must have a Liberty cell too.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {![info exists seen($cell)]} {
    set seen($cell) 1
    if {![llength [get_lib_cells -quiet */$cell]]} {
      lappend missing $cell
    }
  }
}
if {[llength $missing]} {
  error "$tag: no Liberty cell for [join $missing {, }]"
}

# The block's LEF and Liberty must name the same signal pins: a pin that only
# one of them has links with a warning and no timing.
proc same_pins {cell} {
  set lef {}
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef [$mterm getName]
    }
  }
  set lib [lmap pin [get_lib_pins -quiet */$cell/*] {get_name $pin}]
  set only_lef [lmap name $lef {expr {$name in $lib ? [continue] : $name}}]
  set only_lib [lmap name $lib {expr {$name in $lef ? [continue] : $name}}]
  if {[llength $only_lef] || [llength $only_lib]} {
    error "$::tag: $cell pins only in the LEF: [join $only_lef {, }]; only in the Liberty: [join $only_lib {, }]"
  }
  return [llength $lef]
}

if {$view eq "abstract"} {
  puts "$tag: kielce_bdc linked from its LEF and Liberty, [same_pins kielce_bdc] signal pins in both"
} else {
  puts "$tag: kielce_bdc netlist linked, [llength [array names seen]] cells in use, each with Liberty;\
    bdc_branch has [same_pins bdc_branch] signal pins in its LEF and Liberty"
}

# In the netlist the tree is built, so the port budgets count from the mean
# register arrival as at sign-off. Under the abstract the clock stays ideal and
# the Liberty's clock tree path stands for the block's latency.
if {$view eq "netlist"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$view eq "netlist"} {
  set_propagated_clock [all_clocks]
  read_spef $spef
}

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_wns
report_tns
report_wns -min
report_tns -min

# worst slack at each group of ports, as the chip sees it; a group without a
# path fails the check, but for the hold of rst_n, which the SDC leaves
# untimed on purpose
proc worst {side args} {
  set untimed [expr {[lindex $args 0] eq "-untimed"}]
  if {$untimed} {
    set args [lrange $args 1 end]
  }
  set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    if {!$untimed} {
      error "handoff_check: no $side path [join $args]"
    }
    return "no path"
  }
  set path [lindex $paths 0]
  format "%.3f ns (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

foreach {group ports} {
  tuners {tuner*}
  soft_decisions_in {sd_in[*]}
  control_in {ctl_in_valid ctl_in_first ctl_in_last ctl_in_data[*] ctl_out_ready}
  reset {rst_n}
} {
  set hold_flag [expr {$group eq "reset" ? "-untimed" : ""}]
  puts "$tag: inputs $group setup [worst max -from [get_ports $ports]], hold [worst min {*}$hold_flag -from [get_ports $ports]]"
}
foreach {group ports} {
  soft_decisions_out {sd_out[*]}
  control_out {ctl_in_ready ctl_out_valid ctl_out_first ctl_out_last ctl_out_data[*]}
  results {res_valid res_data[*]}
  scan_out {scan_out[*]}
} {
  puts "$tag: outputs $group setup [worst max -to [get_ports $ports]], hold [worst min -to [get_ports $ports]]"
}
puts "$tag: all paths setup [worst max], hold [worst min]"
