# Timing of a stage in every scene of load_corners.tcl: worst and total
# negative slack for setup and hold, and the electrical limits, into
# $REPORTS/NAME_timing.rpt, and the worst paths into NAME_paths.rpt. The
# corner column names the cell library's corner, as the sign-off names it.

proc scene_corner {scene} {
  global corner_libs
  set corner [expr {[string match shift_* $scene] ? [string range $scene 6 end] : $scene}]
  foreach lib [dict get $corner_libs $corner] {
    if {[regexp {_stdcell_(.+)\.lib$} [file tail $lib] -> name]} {
      return $name
    }
  }
  return $corner
}

proc report_scenes {name} {
  set scenes {slow func fast func shift_slow shift shift_fast shift}
  set table [open $::env(REPORTS)/${name}_timing.rpt w]
  puts $table [format "%-11s %-6s %-16s %10s %10s %10s %10s" scene mode corner setup_wns setup_tns hold_wns hold_tns]
  dict for {scene mode} $scenes {
    puts $table [format "%-11s %-6s %-16s %10.3f %10.3f %10.3f %10.3f" $scene $mode [scene_corner $scene] \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  puts $table ""
  puts $table "limits (violations in any scene)"
  puts $table "max_slew [sta::max_slew_violation_count]"
  puts $table "max_capacitance [sta::max_capacitance_violation_count]"
  puts $table "max_fanout [sta::max_fanout_violation_count]"
  puts $table ""
  with_output_to_variable area {report_design_area}
  puts $table [string trim $area]
  close $table

  set paths $::env(REPORTS)/${name}_paths.rpt
  close [open $paths w]
  dict for {scene mode} $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $paths
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 >> $paths
  }
}
