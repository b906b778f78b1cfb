# Global route of the top after the clock tree, for its congestion and the
# wires across the north strip only: the database is not written back.

source flow/top/load.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS)/congestion_top.rpt
write_guides $::env(REPORTS)/congestion_top.guides

# Connectivity for the bus count: each net's driver and loads, and which
# instances are buffers, so that a script can follow a bus through them.
set handle [open $::env(REPORTS)/congestion_top.nets w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set dir [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins "$dir [$inst getName] [[$iterm getMTerm] getName] $master"
  }
  foreach bterm [$net getBTerms] {
    set dir [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    lappend pins "$dir PORT [$bterm getName] port"
  }
  puts $handle "net [$net getName]"
  foreach pin $pins {
    puts $handle "  $pin"
  }
}
close $handle

set handle [open $::env(REPORTS)/congestion_top.strip w]
set die [$block getDieArea]
set lowest_branch_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_branch_top [expr {min($lowest_branch_top, [[$inst getBBox] yMax])}]
  }
}
puts $handle "dbu $dbu"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "strip $lowest_branch_top [$die yMax]"
close $handle
