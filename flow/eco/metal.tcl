# Metal-only change of the routed top: the change file ($ECO_CHANGE) wires
# spare cells into the start's nets, and the router joins them. No cell is
# added, removed, moved or resized, fillers included.

source flow/top/load_scenes.tcl
source flow/common/layout_checks.tcl
source flow/top/spares.tcl
load_mode func $::env(SDC)
load_mode shift $::env(SHIFT_SDC)
propagate_clocks
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the start's cells, to prove at the end that none changed
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_instances [llength [$block getInsts]]

global_route -start_incremental

# Names in the database keep the netlist's escaped brackets.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc master_of {name} {
  [[instance $name] getMaster] getName
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# touched nets are routed again before the incremental route ends
set touched {}
set lost {}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set changes {}
proc log_change {text} {
  lappend ::changes $text
}

# The start's net on a pin, checked against the cell type that the change
# was mapped on, so that a rebuilt start with other gates stops here.
proc start_net {name pin master} {
  set inst [instance $name]
  if {[master_of $name] ne $master} {
    error "eco: $name is [master_of $name], the change was mapped on $master"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return $net
}

# the net that the cell on an input port drives
proc port_net {port master} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $master} {
        error "eco: port $port drives [[$inst getMaster] getName], the change was mapped on $master"
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          return [$pin getNet]
        }
      }
    }
  }
  error "eco: port $port has no input cell"
}

proc fanout_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Spares by query: free cells of the spare groups whose master does the
# wanted function, nearest a point first. A spare is free while its outputs
# drive nothing.
set spare_pins {
  nand2 {{nand2 {A B} Y} {a21oi {A1 A2} Y} {o21ai {A1 B1} Y}}
  nand2_2 {{nand2 {A B} Y 2}}
  nor2 {{nor2 {A B} Y}}
  and2 {{and2 {A B} X}}
  or2 {{or2 {A B} X}}
  inv {{inv {A} Y}}
  buf {{buf {A} X}}
  o21ai {{o21ai {A1 A2 B1} Y}}
  a21oi {{a21oi {A1 A2 B1} Y}}
  flop {{sdfrbpq {D} Q}}
}
set taken {}

proc spare_free {inst} {
  if {[dict exists $::taken [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A gate that stands in for another, with an input left on its tie, counts
# $::eco_stand_in_penalty farther, so that it is left for its own function.
proc take_spare {function x y} {
  set best ""
  set penalty 0
  foreach choice [dict get $::spare_pins $function] {
    lassign $choice kind inputs output drive
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![string match "${::spare_prefix}*" $name] || [spare_function $master] ne $kind
          || ($drive ne "" && ![string match "*_$drive" $master]) || ![spare_free $inst]} {
        continue
      }
      lassign [centre_of $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y) + $penalty}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $inputs $output]
      }
    }
    set penalty [expr {round($::eco_stand_in_penalty * $::dbu)}]
  }
  if {$best eq ""} {
    error "eco: no free spare for $function"
  }
  lassign $best distance inst inputs output
  dict set ::taken [$inst getName] 1
  return [list $inst $inputs $output]
}

# the mean place of instances given by name
proc place_of {names} {
  set xs 0
  set ys 0
  foreach name $names {
    lassign [centre_of [instance $name]] x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]
}

# Moves a pin onto a net; the old and the new net are routed again.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict set ::lost [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

# A gate of the change on the free spare of its function nearest the mean
# place of the instances in 'near'. The output goes on a new net named after
# the signal; inputs that the function does not use stay on their ties.
# Returns the output net.
proc gate {signal function inputs near} {
  lassign [take_spare $function {*}[place_of $near]] inst pins output
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $signal: $function takes [llength $pins] inputs, [llength $inputs] given"
  }
  set net [odb::dbNet_create $::block eco_$signal]
  if {$net eq "NULL"} {
    error "eco: net eco_$signal exists"
  }
  # A spare gate is dont_touch so that no repair takes it; its wiring is ours.
  $inst setDoNotTouch 0
  foreach pin $pins input $inputs {
    rewire [$inst findITerm $pin] $input
  }
  [$inst findITerm $output] connect $net
  touch $net
  $inst setDoNotTouch 1
  dict set ::gates $signal [$inst getName]
  lassign [centre_of $inst] x y
  log_change [format "gate %-14s %-6s %-28s %s (%.1f, %.1f)" $signal $function [$inst getName] \
    [join [lmap pin $pins input $inputs {string cat $pin = [$input getName]}] " "] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  return $net
}

# An existing cell's input moves to a net of the change.
proc move_pin {name pin master net} {
  set inst [instance $name]
  if {[master_of $name] ne $master} {
    error "eco: $name is [master_of $name], the change was mapped on $master"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  rewire $iterm $net
  log_change "pin $name/$pin from [$old getName] to [$net getName]"
}

# a pin of a spare that the change took, onto a net of the change
proc spare_pin {signal pin net} {
  set inst [$::block findInst [dict get $::gates $signal]]
  rewire [$inst findITerm $pin] $net
  log_change "pin [$inst getName]/$pin to [$net getName]"
}

# Nets of a register pin kind (reset, scan enable) on the flops of a unit,
# with room below the fanout limit, nearest a point first
proc net_with_room {pattern pin x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[fanout_of $net] >= $::eco_max_fanout} {
      continue
    }
    lassign [centre_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net of $pattern with room"
  }
  lindex $best 1
}

# Scan chains of the start, as lists of flop names in shift order
set chain_file [open $::env(START_REPORTS)/scan_chains.txt]
gets $chain_file header
set chains [dict create]
set chain_places [dict create]
while {[gets $chain_file line] >= 0} {
  if {[llength $line] != 6} {
    error "eco: scan_chains.txt line '$line'"
  }
  lassign $line chain index edge x y flop
  dict lappend chains $chain $flop
  dict set chain_places $flop [list $edge $x $y]
}
close $chain_file

proc plain {name} {
  string map {\\ {}} $name
}

# A spare flop of the change, nearest the mean place of the instances in
# 'near': its data from the change, its reset from the unit's reset net and
# its test enable from the unit's scan enable net, each the nearest with room.
# It joins the chain of the nearest chain flop, after it, so that the chain
# runs flop, spare, next flop.
proc flop_near {signal register data unit near} {
  lassign [take_spare flop {*}[place_of $near]] inst pins output
  return [flop_on $signal $register $inst $data $unit]
}

# The log names the RTL register that the spare stands for, which the
# equivalence check pairs it with.
proc flop_on {signal register inst data unit} {
  set name [$inst getName]
  lassign [centre_of $inst] x y
  set q [odb::dbNet_create $::block eco_$signal]
  if {$data ne ""} {
    rewire [$inst findITerm D] $data
  }
  rewire [$inst findITerm RESET_B] [net_with_room "${unit}.*" RESET_B $x $y]
  rewire [$inst findITerm SCE] [net_with_room "${unit}.*" SCE $x $y]
  [$inst findITerm Q] connect $q
  touch $q

  # the nearest chain flop that is not a chain's last
  set best ""
  dict for {chain flops} $::chains {
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      lassign [dict get $::chain_places $flop] edge fx fy
      if {$edge ne "rising"} {
        continue
      }
      set distance [expr {abs($fx * $::dbu - $x) + abs($fy * $::dbu - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $flop $next]
      }
    }
  }
  lassign $best distance chain before after
  set previous [[[instance [plain $before]] findITerm Q] getNet]
  set next_pin [[instance [plain $after]] findITerm SCD]
  set old [$next_pin getNet]
  rewire [$inst findITerm SCD] $old
  rewire $next_pin $q
  set flops [dict get $::chains $chain]
  set at [lsearch -exact $flops $before]
  dict set ::chains $chain [linsert $flops [expr {$at + 1}] $name]
  dict set ::chain_places $name [list rising [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  if {$old ne $previous} {
    log_change "note: $after/SCD was on [$old getName], not on $before/Q ([$previous getName])"
  }
  dict set ::gates $signal $name
  log_change [format "flop %-14s %-28s register %s D=%s RESET_B=%s SCE=%s chain %s between %s and %s (%.1f, %.1f)" $signal $name $register \
    [[[$inst findITerm D] getNet] getName] [[[$inst findITerm RESET_B] getNet] getName] [[[$inst findITerm SCE] getNet] getName] $chain \
    [plain $before] [plain $after] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  return $q
}

# the change
set eco_max_fanout 8
set eco_stand_in_penalty 100
set gates {}
source $::env(ECO_CHANGE)

# New nets, and nets that lost a pin, lose their wires and are routed again.
# A start net that only gained loads keeps its wires, and the router adds
# the branches to them, so that its old wires on other layers stay.
set rerouted 0
dict for {name net} $touched {
  if {![dict exists $::lost $name] && [dict exists $::start_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
file delete $::env(REPORTS)/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt

# Antenna cures by metal bridges alone, since a diode or a repeater would be a
# new cell.
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1 -bridge_antennas {*}[detail_route_limits]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]

# What changed against the start
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells_added [lmap name [dict keys $now] {expr {[dict exists $start_places $name] ? [continue] : $name}}]
set cells_removed [lmap name [dict keys $start_places] {expr {[dict exists $now $name] ? [continue] : $name}}]
set cells_resized {}
set cells_moved {}
dict for {name place} $start_places {
  if {![dict exists $now $name]} {
    continue
  }
  set place_now [dict get $now $name]
  if {[lindex $place_now 0] ne [lindex $place 0]} {
    lappend cells_resized $name
  }
  if {[lrange $place_now 1 end] ne [lrange $place 1 end]} {
    lappend cells_moved $name
  }
}

set log [open $::env(REPORTS)/eco_changes.rpt w]
puts $log "cells_added [llength $cells_added]"
puts $log "cells_removed [llength $cells_removed]"
puts $log "cells_resized [llength $cells_resized]"
puts $log "cells_moved [llength $cells_moved]"
puts $log "spares_used [dict size $taken]"
puts $log "nets_rerouted $rerouted"
puts $log "router_violations $violations"
puts $log "antenna_violations $antennas"
puts $log "unrouted_nets [llength [unrouted_nets]]"
foreach line $changes {
  puts $log $line
}
foreach name [concat $cells_added $cells_removed $cells_resized $cells_moved] {
  puts $log "cell $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $log "net $name"
}
close $log

set chain_file [open $::env(REPORTS)/scan_chains.txt w]
puts $chain_file $header
dict for {chain flops} $chains {
  set index 0
  foreach flop $flops {
    lassign [dict get $chain_places $flop] edge x y
    puts $chain_file [format "%-7s %5d %-8s %10.2f %10.2f  %s" $chain $index $edge $x $y [odb_name $flop]]
    incr index
  }
}
close $chain_file

# The route gate's summary, in the form of the top's detailed route
set overflow 0
if {[file exists $::env(REPORTS)/eco_congestion.rpt]} {
  set handle [open $::env(REPORTS)/eco_congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set unrouted [unrouted_nets]
set summary [open $::env(REPORTS)/5_2_detail_route.rpt w]
puts $summary "global_route_overflow $overflow"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "unrouted_nets [llength $unrouted]"
foreach net [lrange $unrouted 0 19] {
  puts $summary "  $net"
}
close $summary

if {[llength $cells_added] || [llength $cells_removed] || [llength $cells_resized] || [llength $cells_moved]} {
  error "eco: cells changed, see $::env(REPORTS)/eco_changes.rpt"
}

source flow/common/save.tcl
