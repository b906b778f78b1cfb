# Checks of a routed database for the route gate (scripts/check_route.py).
# Each proc returns a list of faults, one a line of text; empty is clean.

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN ANALOG}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend faults [$net getName]
    }
  }
  return $faults
}

# Supply pins of cells and macros that are on no net, or on a net of the
# other kind
proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType])"
      }
    }
  }
  return $faults
}

# Supply nets whose shapes are not all joined to their pins
proc grid_faults {nets} {
  set faults {}
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "$net: $message"
    }
  }
  return $faults
}

# Macros: fixed in place, inside the die, on the manufacturing grid, and
# clear of each other
proc macro_faults {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name: placement [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name: outside the die"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend faults "$name: origin off the manufacturing grid"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$other getName] > $name && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "$name: overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# Endpoints without a timing check in the current mode. In func the scan
# inputs are false paths, so the scan-data pins at the chains' heads have no
# check there; they are timed in shift, where this check runs too, so func
# leaves out scan-data pins, and the scan inputs of hardened blocks, that a
# scan input drives.
proc unconstrained_endpoints {mode} {
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  set faults {}
  foreach line [regexp -all -inline -line {^  \S.*$} $text] {
    set name [string trim $line]
    if {$mode eq "func" && ([string match */SCD $name] || [string match {*/scan_in\[*\]} $name])
        && [driven_by_scan_input $name]} {
      continue
    }
    lappend faults $line
  }
  return $faults
}

# Whether a pin's net, through buffers, comes from a scan_in port
proc driven_by_scan_input {pin_name} {
  set pin [get_pins $pin_name]
  for {set depth 0} {$depth < 20} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} {
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      return [expr {[llength $ports] && [string match scan_in* [get_full_name [lindex $ports 0]]]}]
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
  return 0
}

# Object patterns in the constraints that match nothing. The constraints are
# read again with the get_ commands wrapped; -quiet calls are left alone.
proc unmatched_constraints {} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach command $commands {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::checked_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  set status [catch {read_modes} message]
  foreach command $commands {
    rename $command {}
    rename ::checked_$command $command
  }
  if {$status} {
    error "unmatched_constraints: $message"
  }
  lsort -unique $::unmatched
}

# All of the above into $REPORTS/NAME_checks.rpt: a line "CHECK COUNT" for
# each, then the first faults indented under it.
proc write_layout_checks {name} {
  set results [list \
    macros [macro_faults] \
    supply_pins [supply_faults] \
    supply_grid [grid_faults {VDD VSS}] \
    unrouted_nets [unrouted_nets] \
    unmatched_constraints [unmatched_constraints]]
  foreach mode {func shift} {
    set_mode $mode
    lappend results unconstrained_$mode [unconstrained_endpoints $mode]
  }
  set_mode func
  set out [open $::env(REPORTS)/${name}_checks.rpt w]
  foreach {check faults} $results {
    puts $out "$check [llength $faults]"
    foreach fault [lrange $faults 0 19] {
      puts $out "  [string trim $fault]"
    }
  }
  close $out
}
