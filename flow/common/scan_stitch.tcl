# Stitch the scan flops into chains by location, after global placement.
# Flops are shared out to the chains in strips from west to east. In each
# chain the flops on an inverted clock come first, so no chain passes from a
# rising-edge flop to one clocked half a cycle later, and each part is walked
# from the scan input to the nearest flop not yet taken. A chain never ends on
# the first stage of a synchronizer. Needs $scan_in_ports and $scan_out_ports
# from the level's settings.
#
# With $scan_section_cuts (y positions in database units, south to north) a
# level splits its height into sections, such as the stretches between its
# SRAM stacks. Each part of a chain is then walked section by section, away
# from the scan input and back again, so that a chain passes each cut twice
# and no more.
#
# With $scan_return set, a level whose scan ports all stand together walks
# each part of a chain out along the southern half of its flops and back along
# the northern half, so that the chain ends near its scan output rather than
# at the far end of its strip.
#
# With $scan_end_on_reset set, a chain that would end on a flop without a
# reset ends on the last flop before it that has one, because the bench holds
# every output at 0 through reset, scan outputs too.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Inversions on the clock path back to a port, through buffers, inverters
# and clock gates; the count's parity tells a falling-edge flop.
proc clock_inversions {net} {
  set count 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $count
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr count
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $count
    }
  }
}

# The cell that drives a net from behind any buffers and inverters, or a
# port's name.
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A synchronizer's first stage loads a constant and is cleared from a port.
proc first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$data eq "NULL" || $reset eq "NULL"} {
    return 0
  }
  set block [$inst getBlock]
  expr {[string match sg13g2_tie* [source_of $data]] && [$block findBTerm [source_of $reset]] ne "NULL"}
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Greedy walk from a point through a set of flops, nearest first.
proc walk {start flops} {
  set order {}
  lassign $start x y
  set left {}
  foreach inst $flops {
    dict set left $inst [centre $inst]
  }
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    dict for {inst place} $left {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

# A flop whose reset comes from logic or a port, not from a tie cell
proc scan_has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  expr {![string match sg13g2_tie* [source_of [$reset getNet]]]}
}

proc scan_section_of {y cuts} {
  set section 0
  foreach cut $cuts {
    if {$y < $cut} {
      break
    }
    incr section
  }
  return $section
}

# The walk section by section, in the given order of sections
proc scan_walk_sections {start flops cuts order} {
  set parts {}
  foreach inst $flops {
    dict lappend parts [scan_section_of [lindex [centre $inst] 1] $cuts] $inst
  }
  set walked {}
  foreach section $order {
    if {[dict exists $parts $section]} {
      set from [expr {[llength $walked] ? [centre [lindex $walked end]] : $start}]
      lappend walked {*}[walk $from [dict get $parts $section]]
    }
  }
  return $walked
}

# Scan flops, by their scan data pin: timing-driven placement may have resized
# them and buffered the scan enable. $scan_skip, a name pattern, keeps flops
# such as spares out of the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_skip] && [string match $scan_skip [$inst getName]]} {
    continue
  }
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    dict set falling $inst [expr {[clock_inversions [[$inst findITerm CLK] getNet]] % 2}]
  }
}
set flops [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]

set chains [llength $scan_in_ports]
set count [llength $flops]
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %6s %-8s %10s %10s  %s" chain index edge x y flop]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set in_port [$block findBTerm [lindex $scan_in_ports $chain]]
  set out_port [$block findBTerm [lindex $scan_out_ports $chain]]

  set early {}
  set late {}
  foreach inst $strip {
    if {[dict get $falling $inst]} {
      lappend early $inst
    } else {
      lappend late $inst
    }
  }
  if {[info exists scan_section_cuts]} {
    set away {}
    for {set section 0} {$section <= [llength $scan_section_cuts]} {incr section} {
      lappend away $section
    }
    if {[scan_section_of [lindex [centre $in_port] 1] $scan_section_cuts] > 0} {
      set away [lreverse $away]
    }
    set order [scan_walk_sections [centre $in_port] $early $scan_section_cuts $away]
    set from [expr {[llength $order] ? [centre [lindex $order end]] : [centre $in_port]}]
    lappend order {*}[scan_walk_sections $from $late $scan_section_cuts [lreverse $away]]
  } elseif {[info exists scan_return] && $scan_return} {
    set order {}
    set from [centre $in_port]
    foreach part [list $early $late] {
      set heights [lsort -integer [lmap inst $part {lindex [centre $inst] 1}]]
      set middle [lindex $heights [expr {[llength $heights] / 2}]]
      set out {}
      set back {}
      foreach inst $part {
        if {[lindex [centre $inst] 1] < $middle} {
          lappend out $inst
        } else {
          lappend back $inst
        }
      }
      foreach lane [list $out $back] {
        lappend order {*}[walk $from $lane]
        set from [expr {[llength $order] ? [centre [lindex $order end]] : $from}]
      }
    }
  } else {
    set order [walk [centre $in_port] $early]
    set from [expr {[llength $order] ? [centre [lindex $order end]] : [centre $in_port]}]
    lappend order {*}[walk $from $late]
  }
  if {[first_stage [lindex $order end]] && [llength $order] > 1} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  if {[info exists scan_end_on_reset] && $scan_end_on_reset && ![scan_has_reset [lindex $order end]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[scan_has_reset $inst] && ![first_stage $inst]} {
        set order [concat [lreplace $order $index $index] [list $inst]]
        break
      }
    }
  }

  # scan input, flop to flop, scan output
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }
  set index 0
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
    lassign [centre $inst] x y
    puts $report [format "%-6d %6d %-8s %10.2f %10.2f  %s" $chain $index [expr {[dict get $falling $inst] ? "falling" : "rising"}] \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getName]]
    incr index
  }

  # The function constraints cut the scan input's paths, which holds only
  # while it drives nothing but this scan-data pin.
  set loads [llength [[$in_port getNet] getITerms]]
  if {$loads != 1} {
    error "scan_stitch: [$in_port getName] drives $loads pins, not the first flop's scan data alone"
  }

  # The scan output is tied low in the RTL: take it off its constant.
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
    odb::dbInst_destroy $tie
  }
  puts "scan_stitch: chain $chain, [llength $early] falling-edge and [llength $late] rising-edge flops"
}
close $report
