# The top's registers at each branch's pins go in the rows right above those
# pins before global placement, and stay there (FIRM) for the rest of the
# layout. Left to the placer, some of them, or the buffers that the repair
# put between them and the pin, landed in the channels between the branches
# or in the south strip, up to 1,700 um from the pin, and the delay at the
# pin moved by up to 1.85 ns between two layouts of the same top. The
# branch's port budgets are derived from these delays, so they must stay put.
#
# A register belongs to a pin when it drives the pin's net (through buffers
# and inverters), or when its data input is at most $port_register_depth
# gates behind an output pin. clk, rst_n and the scan and test pins have no
# register of their own. Needs $block, $dbu and $branch_master, and from the
# settings $port_register_rows, $port_register_fill and $port_register_shift.

proc port_register_is_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" || [string match sg13g2_*dfr* [[$inst getMaster] getName]]}
}

proc port_register_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The register that drives a net, from behind buffers and inverters, or NULL
proc port_register_source {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver [port_register_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[port_register_is_flop $inst]} {
      return $inst
    }
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# The registers whose data input is up to depth gates behind a net
proc port_register_sinks {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[port_register_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth <= 0} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[port_register_sinks [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc place_port_registers {} {
  global block dbu branch_master port_register_rows port_register_fill port_register_shift port_register_depth
  set skip {clk rst_n scan_en test_mode scan_in* scan_out*}

  # the rows above the branches, south to north, and the fences already there
  set branch_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $branch_master} {
      set branch_top [expr {max($branch_top, [[$inst getBBox] yMax])}]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $branch_top} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  # rows split by keep-outs share a y: merge them by y
  set by_y [dict create]
  foreach row $rows {
    lassign $row y x0 x1 orient site
    dict lappend by_y $y [list $x0 $x1 $orient $site]
  }
  set ys [lrange [lsort -integer [dict keys $by_y]] 0 [expr {$port_register_rows - 1}]]
  if {[llength $ys] < $port_register_rows} {
    error "port_registers: [llength $ys] rows above the branches, $port_register_rows wanted"
  }
  set taken [dict create]
  foreach y $ys {
    dict set taken $y {}
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach y $ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
          dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # each register's target x: the mean of its pins' x
  set targets [dict create]
  set pins 0
  set unread {}
  foreach branch [$block getInsts] {
    if {[[$branch getMaster] getName] ne $branch_master} {
      continue
    }
    foreach iterm [$branch getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern $name]} {
          set skipped 1
        }
      }
      set box [$iterm getBBox]
      if {$skipped || [$box yMax] < [[$branch getBBox] yMax]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set registers [port_register_source $net]
        if {$registers eq "NULL"} {
          error "port_registers: no register drives [$branch getName]/$name"
        }
      } else {
        set registers [port_register_sinks $net $port_register_depth]
        if {![llength $registers]} {
          lappend unread "[$branch getName]/$name"
          continue
        }
      }
      incr pins
      foreach inst $registers {
        dict lappend targets [$inst getName] $x
      }
    }
  }

  # west to east, each register in the nearest free place of the first rows,
  # a register taking 1/fill of its width so that the logic between fits
  set order {}
  dict for {name xs} $targets {
    set sum 0
    foreach x $xs {
      incr sum $x
    }
    lappend order [list $name [expr {$sum / [llength $xs]}]]
  }
  set order [lsort -integer -index 1 $order]
  puts "port_registers: [llength $order] registers for $pins pins" 
  set shift_limit [expr {round($port_register_shift * $dbu)}]
  set worst 0
  foreach entry $order {
    lassign $entry name target
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set span [expr {round($width / $port_register_fill)}]
    set best ""
    set rank 0
    foreach y $ys {
      foreach part [dict get $by_y $y] {
        lassign $part x0 x1 orient site
        set x [expr {$x0 + round(double($target - $width / 2 - $x0) / $site) * $site}]
        # the first free place at or east of x, then west of it
        foreach direction {1 -1} {
          set at $x
          for {set tries 0} {$tries < 400} {incr tries} {
            if {$at < $x0 || $at + $span > $x1} {
              break
            }
            set clash ""
            foreach interval [dict get $taken $y] {
              lassign $interval a b
              if {$at < $b && $at + $span > $a} {
                set clash $interval
                break
              }
            }
            if {$clash eq ""} {
              set cost [expr {abs($at + $width / 2 - $target) + $rank * 4000}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $y $at $orient]
              }
              break
            }
            lassign $clash a b
            if {$direction > 0} {
              set at [expr {$x0 + int(ceil(double($b - $x0) / $site)) * $site}]
            } else {
              set at [expr {$x0 + int(floor(double($a - $span - $x0) / $site)) * $site}]
            }
          }
        }
      }
      incr rank
    }
    if {$best eq ""} {
      error "port_registers: no place for $name"
    }
    lassign $best cost y at orient
    set moved [expr {abs($at + $width / 2 - $target)}]
    if {$moved > $shift_limit} {
      error [format "port_registers: %s lands %.1f um from its pins, limit %.1f" $name [expr {$moved / double($dbu)}] $port_register_shift]
    }
    set worst [expr {max($worst, $moved)}]
    dict lappend taken $y [list $at [expr {$at + $span}]]
    $inst setOrient $orient
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
  }
  if {[llength $unread]} {
    puts "port_registers: no register behind [llength $unread] output pins: $unread"
  }
  puts [format "port_registers: %d registers at %d branch pins in the first %d rows, at most %.1f um from their pins" \
    [llength $order] $pins [llength $ys] [expr {$worst / double($dbu)}]]
}
