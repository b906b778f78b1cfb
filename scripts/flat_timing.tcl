# Flat timing of the top with its four branches, one corner and one mode a session

# OpenSTA, which can run this script as well, has no thread setting.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BRANCH_NETLIST)
link_design kielce_bdc

set branches [lsort [lmap cell [get_cells -filter "ref_name == bdc_branch" *] {get_full_name $cell}]]
if {[llength $branches] != 4} {
  error "flat_timing: found branches {$branches}, expected four"
}

# parasitics, each branch copy by its instance path
foreach branch $branches {
  read_spef -path $branch $::env(BRANCH_SPEF)
}
read_spef $::env(TOP_SPEF)

# The SDC's port budgets count from the mean register arrival, which exists
# only once the clocks are propagated.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

set clock [lindex [all_clocks] 0]
set out $::env(OUT)

# summary
set summary [open $out.summary w]
puts $summary "corner $::env(CORNER)"
puts $summary "mode $::env(MODE)"
puts $summary "clocks $::env(CLOCKS)"
puts $summary "clock [get_full_name $clock] [get_property $clock period]"
puts $summary "cells [llength [get_cells -hierarchical *]]"
# Drivers without parasitics; a tie cell's constant net times nothing.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat_timing: no counts in report_parasitic_annotation"
}
proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}
set ties 0
set open_outputs 0
set missing {}
foreach line [lrange [split $text \n] 1 $unannotated] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] == 1 && [regexp {tie(hi|lo)$} [get_property [get_property $pin instance] ref_name]]} {
    incr ties
  } elseif {[llength $pin] == 1 && ![loads_of $pin]} {
    # an SRAM's unused data output drives nothing, so no wire is extracted
    incr open_outputs
  } else {
    lappend missing [string trim $line]
  }
}
puts $summary "unannotated [expr {$unannotated - $ties - $open_outputs}]"
puts $summary "unannotated_ties $ties"
puts $summary "partially_annotated $partial"
foreach pin [lrange $missing 0 19] {
  puts $summary "unannotated_driver $pin"
}
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  puts $summary "worst_slack_$side [lindex $text end]"
  with_output_to_variable text { report_tns -$side -digits 4 }
  puts $summary "tns_$side [lindex $text end]"
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  puts $summary "failing_endpoints_$side [llength $failing]"
}

# The same between registers alone: the top's port budgets count from the
# mean arrival of every register here, of the top's own in its sign-off.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach side {max min} {
  set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "flat_timing: no $side path between registers"
  }
  set slacks [lmap end $ends {get_property $end slack}]
  puts $summary "internal_worst_slack_$side [tcl::mathfunc::min {*}$slacks]"
  set failing [find_timing_paths -from $launch -to $capture -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  puts $summary "internal_failing_endpoints_$side [llength $failing]"
}
close $summary

# worst paths, then the worst through the profile and through the window and registers
set worst [open $out.worst w]
foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 5 -format json -digits 4 }
  puts $worst "WORST $side"
  puts $worst [string trim $text]
}
close $worst
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out.paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $out.paths.rpt
set groups {
  {prof {prof_ready prof_symbol[*] prof_valid prof_data[*] prof_go}}
  {window_config {win_load win_offset[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}}
}
foreach group $groups {
  lassign $group name ports
  set pins {}
  foreach branch $branches {
    foreach port $ports {
      lappend pins {*}[get_pins -quiet $branch/$port]
    }
  }
  foreach side {max min} {
    set fh [open $out.paths.rpt a]
    puts $fh "\n==== boundary $name $side"
    close $fh
    report_checks -through $pins -path_delay $side -digits 3 >> $out.paths.rpt
  }
}

# worst late and early path through every branch pin but the clock
set ports [open $out.ports w]
foreach branch $branches {
  foreach pin [get_pins -of_objects [get_cells $branch]] {
    set name [get_full_name $pin]
    if {$name eq "$branch/clk"} {
      continue
    }
    # A port bit that nothing inside the branch reads has no path, and the
    # timer warns ahead of the empty list, so only the list is kept.
    foreach side {max min} {
      with_output_to_variable text { report_checks -through $pin -path_delay $side -format json -digits 4 }
      puts $ports "PIN $name [get_property $pin direction] $side"
      puts $ports [string trim [string range $text [string first "\{" $text] end]]
    }
  }
}
close $ports

# clock arrival at every register clock pin, by the source edge that triggers it
if {$::env(MODE) eq "func"} {
  set arrivals [open $out.arrivals w]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set gate 1
        }
      }
      with_output_to_variable text { report_arrival -digits 4 $pin }
      puts $arrivals "[get_full_name $pin]\t[get_property $cell ref_name]\t$edge\t$gate\t[join [split [string trim $text] \n] { | }]"
    }
  }
  # leaf loads of each branch's clock pin
  foreach branch $branches {
    foreach pin [get_pins -of_objects [get_nets $branch/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      with_output_to_variable text { report_arrival -digits 4 $pin }
      puts $arrivals "CLOCKPIN $branch\t[get_full_name $pin]\t[join [split [string trim $text] \n] { | }]"
    }
  }
  close $arrivals
}
