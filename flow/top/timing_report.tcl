# Setup and hold of every scene on the stage's parasitics, the hold cells and
# the electrical limits, into $REPORTS/<stage>_timing.rpt, and the worst paths
# into <stage>_paths.rpt. The table's corner column names the kit's corner.

proc scene_corner {scene} {
  foreach lib [expr {[string match *_slow $scene] ? $::slow_libs : $::fast_libs}] {
    if {[regexp {_stdcell_(.+)\.lib$} [file tail $lib] match name]} {
      return $name
    }
  }
  error "no kit cell library in the $scene scene"
}

set name [file tail $::env(STAGE_OUT)]
set report [open $::env(REPORTS)/${name}_timing.rpt w]
puts $report [format "%-11s %-6s %-16s %10s %10s %10s %10s" scene mode corner setup_wns setup_tns hold_wns hold_tns]
set failing {}
foreach scene [scene_names] {
  lassign [scene_slack $scene max] setup_wns setup_tns setup_ends
  lassign [scene_slack $scene min] hold_wns hold_tns hold_ends
  puts $report [format "%-11s %-6s %-16s %10.3f %10.3f %10.3f %10.3f" $scene [lindex [split $scene _] 0] \
    [scene_corner $scene] $setup_wns $setup_tns $hold_wns $hold_tns]
  lappend failing "$scene $setup_ends setup, $hold_ends hold"
}
puts $report "\nfailing endpoints: [join $failing {; }]"

# Hold cells are the repair's hold* instances; fillers do not count as area,
# and spare cells are counted apart
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $report [format "hold cells %d, %.1f um2, %.2f%% of the top's standard-cell area (%.0f um2)" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts $report [format "spare cells %d, %.1f um2, outside that area" $spare_count $spare_area]
close $report

set paths $::env(REPORTS)/${name}_paths.rpt
file delete $paths
foreach scene [scene_names] {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
  report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $::env(REPORTS)/${name}_timing.rpt
report_design_area >> $::env(REPORTS)/${name}_timing.rpt
