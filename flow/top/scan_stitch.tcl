# The top's own four chains, stitched by location

source flow/top/load.tcl
source flow/common/scan_stitch.tcl

# The bench holds every output at 0 through reset, scan_out too. A chain that
# ends on a flop without a reset (a tuner register, say) shows that flop's
# power-up value there, so the flop with a reset nearest the scan output
# moves to the chain's end, and the chain report follows. The last one with a
# reset stood up to 900 um from the port, and its path missed the flat setup.
proc tied_off {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  expr {$net eq "NULL" || [string match sg13g2_tie* [source_of $net]]}
}

proc chain_from_end {port} {
  set order {}
  set net [$port getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] eq "NULL"} {
      break
    }
    set order [linsert $order 0 $inst]
    set net [[$inst findITerm SCD] getNet]
  }
  return $order
}

set handle [open $::env(REPORTS)/scan_chains.txt]
set rows [lrange [split [string trimright [read $handle] \n] \n] 1 end]
close $handle
set moved {}
for {set chain 0} {$chain < [llength $scan_out_ports]} {incr chain} {
  set port [$block findBTerm [lindex $scan_out_ports $chain]]
  set order [chain_from_end $port]
  set last [lindex $order end]
  if {![tied_off $last]} {
    continue
  }
  # the flop with a reset nearest the scan output, so that its path to the
  # port stays short
  lassign [centre $port] port_x port_y
  set at -1
  set best 0
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set candidate [lindex $order $index]
    if {[tied_off $candidate] || [first_stage $candidate]} {
      continue
    }
    lassign [centre $candidate] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$at < 0 || $distance < $best} {
      set at $index
      set best $distance
    }
  }
  if {$at < 0} {
    error "scan_stitch: chain $chain has no flop with a reset to end on"
  }
  set inst [lindex $order $at]
  set before [[$inst findITerm SCD] getNet]
  set after [lindex $order $at+1]
  set end_net [[$last findITerm Q] getNet]
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $before
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $end_net
  $port disconnect
  $port connect [[$inst findITerm Q] getNet]
  dict set moved $chain [$inst getName]
  puts "scan_stitch: chain $chain now ends on [$inst getName], not [$last getName]"
}

# The report lists each chain in its new order
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %-8s %10s %10s  %s" chain index edge x y flop]
for {set chain 0} {$chain < [llength $scan_out_ports]} {incr chain} {
  set own {}
  set last_row ""
  foreach row $rows {
    if {![regexp {^(\d+)\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(.*)$} $row match number edge x y flop] || $number != $chain} {
      continue
    }
    set fields [dict create edge $edge x $x y $y flop $flop]
    if {[dict exists $moved $chain] && $flop eq [dict get $moved $chain]} {
      set last_row $fields
    } else {
      lappend own $fields
    }
  }
  if {$last_row ne ""} {
    lappend own $last_row
  }
  set index 0
  foreach fields $own {
    puts $report [format "%-6d %6d %-8s %10s %10s  %s" $chain $index [dict get $fields edge] [dict get $fields x] \
      [dict get $fields y] [dict get $fields flop]]
    incr index
  }
}
close $report

source flow/common/save.tcl
