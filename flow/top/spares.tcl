# Spare cells for metal-only changes. Each group of scan flops and gates goes
# into the north strip beside the unit it serves, FIXED before the placer
# starts, with every input on a tie cell of its own group and every output
# open. Gates, ties and tie nets are dont_touch so that no repair takes them.
# The flops are not: the tree builder stops on a dont_touch flop, and they
# must get a clock leaf like any other.
#
# Needs $block and $dbu, and from the settings $spare_prefix, $spare_groups,
# $spare_mixes, $spare_group_rows, $spare_fill, $spare_tie_fanout,
# $spare_root_clearance and $branch_master.

proc spare_function {master} {
  regsub {^sg13g2_} $master {} name
  regsub {_[0-9]+$} $name {} name
  return $name
}

proc spare_is_flop {master} {
  expr {[[[ord::get_db] findMaster $master] findMTerm SCD] ne "NULL"}
}

proc spare_inputs {master} {
  set names {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Pins that a flop takes from the tiehi net; every other input goes low
proc spare_high_pins {master} {
  expr {[spare_is_flop $master] ? {RESET_B} : {}}
}

# x in database units for a group: the median of a unit's fixed registers,
# or an end or the middle of a set of ports
proc spare_anchor {kind pattern side} {
  global block
  set xs {}
  if {$kind eq "registers"} {
    foreach inst [$block getInsts] {
      if {[string match "${pattern}.*" [$inst getName]] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  } elseif {$kind eq "pins"} {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  } else {
    error "spares: anchor kind $kind, expected registers or pins"
  }
  if {![llength $xs]} {
    error "spares: no $kind match $pattern"
  }
  set xs [lsort -integer $xs]
  switch $side {
    west {return [lindex $xs 0]}
    east {return [lindex $xs end]}
    centre {return [lindex $xs [expr {[llength $xs] / 2}]]}
  }
  error "spares: side $side, expected west, east or centre"
}

# The rows above the branches by y, south to north, each a list of
# {x0 x1 orient site} parts
proc spare_rows {} {
  global block branch_master
  set branch_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $branch_master} {
      set branch_top [expr {max($branch_top, [[$inst getBBox] yMax])}]
    }
  }
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $branch_top} {
      dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  set rows {}
  foreach y [lsort -integer [dict keys $by_y]] {
    lappend rows [list $y [dict get $by_y $y]]
  }
  return $rows
}

# Intervals already taken in a row: fixed cells, fences, blockages and the
# clock root's column
proc spare_taken {y height root_x clearance} {
  global block
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box yMin] < $y + $height && [$box yMax] > $y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  lappend taken [list [expr {$root_x - $clearance}] [expr {$root_x + $clearance}]]
  return $taken
}

# The first free place at or east of x in a row part, or -1
proc spare_free_x {x span x0 x1 site taken} {
  set at [expr {$x0 + int(ceil(double($x - $x0) / $site)) * $site}]
  while {$at + $span <= $x1} {
    set clash ""
    foreach interval $taken {
      lassign $interval a b
      if {$at < $b && $at + $span > $a} {
        set clash $b
        break
      }
    }
    if {$clash eq ""} {
      return $at
    }
    set at [expr {$x0 + int(ceil(double($clash - $x0) / $site)) * $site}]
  }
  return -1
}

# Cells of a group in placement order, a tie cell ahead of the loads it feeds
proc spare_cells {group mix} {
  global spare_prefix spare_tie_fanout
  set cells {}
  set count [dict create]
  set low_left 0
  set high_left 0
  foreach {master number} $mix {
    for {set copy 0} {$copy < $number} {incr copy} {
      set high [llength [spare_high_pins $master]]
      set low [expr {[llength [spare_inputs $master]] - $high}]
      foreach {kind need left} [list tiehi $high high_left tielo $low low_left] {
        if {$need > [set $left]} {
          dict incr count $kind
          lappend cells [list ${spare_prefix}${group}_${kind}_[expr {[dict get $count $kind] - 1}] sg13g2_$kind]
          set $left $spare_tie_fanout
        }
        set $left [expr {[set $left] - $need}]
      }
      set function [spare_function $master]
      dict incr count $function
      lappend cells [list ${spare_prefix}${group}_${function}_[expr {[dict get $count $function] - 1}] $master]
    }
  }
  return $cells
}

proc spare_rows_needed {spans row_span} {
  set rows 1
  set used 0
  foreach span $spans {
    if {$used > 0 && $used + $span > $row_span} {
      incr rows
      set used 0
    }
    incr used $span
  }
  return $rows
}

proc place_spares {} {
  global block dbu spare_groups spare_mixes spare_group_rows spare_fill spare_root_clearance branch_master

  # the clock root stands midway between the outer branch clock pins
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $branch_master} {
      lassign [[$inst findITerm clk] getAvgXY] found x y
      lappend pins $x
    }
  }
  set pins [lsort -integer $pins]
  set root_x [expr {([lindex $pins 0] + [lindex $pins end]) / 2}]
  set clearance [expr {round($spare_root_clearance * $dbu)}]
  set clock [$block findNet clk]
  if {$clock eq "NULL"} {
    error "spares: no net clk"
  }

  set rows [spare_rows]
  set placed [dict create]
  foreach {group anchor first_row mix_name} $spare_groups {
    set cells [spare_cells $group [dict get $spare_mixes $mix_name]]
    # the narrowest row span that takes the cells, packed in order, in the
    # group's rows
    set spans [lmap cell $cells {expr {round([[[ord::get_db] findMaster [lindex $cell 1]] getWidth] / $spare_fill)}}]
    set row_span [expr {round([tcl::mathop::+ {*}$spans] / double($spare_group_rows))}]
    while {[spare_rows_needed $spans $row_span] > $spare_group_rows} {
      incr row_span [expr {round(0.48 * $dbu)}]
    }
    set x [spare_anchor {*}$anchor]
    switch [lindex $anchor 2] {
      west {set start [expr {round($x - $row_span)}]}
      east {set start $x}
      centre {set start [expr {round($x - $row_span / 2)}]}
    }

    # row by row from the group's first row, west to east
    set row_index $first_row
    set used 0
    set at $start
    foreach cell $cells {
      lassign $cell name master_name
      set master [[ord::get_db] findMaster $master_name]
      set width [$master getWidth]
      set span [expr {round($width / $spare_fill)}]
      if {$used > 0 && $used + $span > $row_span} {
        incr row_index
        set used 0
        set at $start
      }
      if {$row_index >= $first_row + $spare_group_rows || $row_index >= [llength $rows]} {
        error "spares: group $group does not fit its $spare_group_rows rows from row $first_row"
      }
      lassign [lindex $rows $row_index] y parts
      if {![info exists fixed($y)]} {
        set fixed($y) [spare_taken $y [$master getHeight] $root_x $clearance]
      }
      set taken $fixed($y)
      if {[dict exists $placed $y]} {
        lappend taken {*}[dict get $placed $y]
      }
      set best ""
      foreach part $parts {
        lassign $part x0 x1 orient site
        set free [spare_free_x $at $width $x0 $x1 $site $taken]
        if {$free >= 0 && ($best eq "" || $free < [lindex $best 0])} {
          set best [list $free $orient]
        }
      }
      if {$best eq ""} {
        error "spares: no place for $name east of [expr {$at / double($dbu)}] um in row $row_index"
      }
      lassign $best free orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $free $y
      $inst setPlacementStatus FIRM
      dict lappend placed $y [list $free [expr {$free + $width}]]
      set at [expr {$free + $span}]
      set used [expr {$used + $span}]
    }

    # ties to their loads, in the order placed; a dont_touch net takes no
    # new pins, so the nets are marked once connected
    set tie_nets {}
    set low NULL
    set high NULL
    foreach cell $cells {
      lassign $cell name master_name
      set inst [$block findInst $name]
      if {$master_name in {sg13g2_tielo sg13g2_tiehi}} {
        # A net named as its cell is refused by netlist readers that keep
        # cells and wires in one name space.
        set net [odb::dbNet_create $block ${name}_out]
        lappend tie_nets $net
        [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
        $inst setDoNotTouch 1
        set [expr {$master_name eq "sg13g2_tielo" ? "low" : "high"}] $net
        continue
      }
      set highs [spare_high_pins $master_name]
      foreach pin [spare_inputs $master_name] {
        [$inst findITerm $pin] connect [expr {$pin in $highs ? $high : $low}]
      }
      if {[spare_is_flop $master_name]} {
        [$inst findITerm CLK] connect $clock
      } else {
        $inst setDoNotTouch 1
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    puts [format "spares: %s, %d cells from %.1f um" $group [llength $cells] [expr {$start / double($dbu)}]]
  }
  global_connect
}

# Spare cells in the database, by group: position, cells by master and area
proc spare_report {path} {
  global block dbu spare_prefix spare_groups
  set out [open $path w]
  puts $out [format "%-10s %6s %6s %6s %5s %9s  %-19s %-17s  %s" group cells flops gates ties area_um2 x_um y_um masters]
  set totals {0 0 0 0 0.0}
  foreach {group anchor first_row mix_name} $spare_groups {
    set masters [dict create]
    set counts {0 0 0 0 0.0}
    set box ""
    foreach inst [$block getInsts] {
      if {![string match "${spare_prefix}${group}_*" [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      dict incr masters $master
      set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
      set kind [expr {[spare_is_flop $master] ? 1 : [string match sg13g2_tie* $master] ? 3 : 2}]
      lset counts 0 [expr {[lindex $counts 0] + 1}]
      lset counts $kind [expr {[lindex $counts $kind] + 1}]
      lset counts 4 [expr {[lindex $counts 4] + $area}]
      set b [$inst getBBox]
      if {$box eq ""} {
        set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      } else {
        set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
          [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
      }
    }
    if {$box eq ""} {
      set box {0 0 0 0}
    }
    lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set text [join [lmap {master number} [lsort -stride 2 $masters] {list $master $number}] ", "]
    puts $out [format "%-10s %6d %6d %6d %5d %9.1f  %8.2f-%-10.2f %7.2f-%-9.2f  %s" $group {*}$counts $x0 $x1 $y0 $y1 $text]
    for {set index 0} {$index < 5} {incr index} {
      lset totals $index [expr {[lindex $totals $index] + [lindex $counts $index]}]
    }
  }
  puts $out [format "%-10s %6d %6d %6d %5d %9.1f" total {*}$totals]
  close $out
}

# Faults of the spare cells in a routed database, one a line: a cell missing
# or extra against the settings, not FIXED, an input not on its group's tie
# (or a flop's clock on no driven net), an output that drives anything, a gate
# or tie without dont_touch
proc spare_faults {} {
  global block spare_prefix spare_groups spare_mixes
  set faults {}
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${spare_prefix}*" $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name: placement [$inst getPlacementStatus]"
    }
    if {![spare_is_flop $master] && ![$inst isDoNotTouch]} {
      lappend faults "$name: not dont_touch"
    }
    regexp "^${spare_prefix}(\[^_\]+)_" $name -> group
    if {![string match sg13g2_tie* $master]} {
      dict incr found "$group $master"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])
            && ![string match sg13g2_tie* $master]} {
          lappend faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend faults "$name/$pin unconnected"
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$pin eq "CLK"} {
        if {$driver eq ""} {
          lappend faults "$name/CLK on [$net getName], which has no driver"
        }
      } elseif {$driver eq "" || ![string match "${spare_prefix}${group}_tie*" [$driver getName]]} {
        lappend faults "$name/$pin on [$net getName], not a tie of its group"
      } elseif {[string match *tiehi* [[$driver getMaster] getName]] != ($pin in [spare_high_pins $master])} {
        lappend faults "$name/$pin tied to the wrong level"
      }
    }
  }
  foreach {group anchor first_row mix_name} $spare_groups {
    foreach {master number} [dict get $spare_mixes $mix_name] {
      set have [expr {[dict exists $found "$group $master"] ? [dict get $found "$group $master"] : 0}]
      if {$have != $number} {
        lappend faults "group $group: $have $master, $number expected"
      }
      dict unset found "$group $master"
    }
  }
  dict for {key number} $found {
    lappend faults "$number $key outside the settings' groups"
  }
  return $faults
}
