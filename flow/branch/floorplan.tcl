# Branch floorplan: the SRAM column with its halos, logic bands sized by the
# cell area they hold, rows, and pins by edge.

source flow/branch/settings.tcl
source flow/common/load.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS)/2_1_floorplan.rpt w]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc microns {value} {
  global units
  expr {$value / double($units)}
}

# SRAMs, by master and instance name
set placed {}
foreach slot $sram_column {
  lassign $slot name master pattern orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: SRAM slot $name matches [llength $found] instances of $master"
  }
  dict set placed $name [lindex $found 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni [dict values $placed]} {
    error "floorplan: macro [plain_name $inst] has no slot in the column"
  }
}

# Pins face north under MX and south under R0. A logic band lies under the
# column, over it, and between two SRAMs whose pins face each other; SRAMs
# whose pinless edges meet are stacked with their halos alone between them.
proc pins_north {orientation} {
  expr {$orientation eq "MX"}
}
set slots [lmap slot $sram_column {lindex $slot 0}]
set orientations [lmap slot $sram_column {lindex $slot 3}]
set heights [lmap slot $slots {microns [[[dict get $placed $slot] getMaster] getHeight]}]
set sram_width [microns [[[dict get $placed [lindex $slots 0]] getMaster] getWidth]]
set south_halo [expr {[pins_north [lindex $orientations 0]] ? $halo_pinless : $halo_pin}]
set north_halo [expr {[pins_north [lindex $orientations end]] ? $halo_pin : $halo_pinless}]
set gaps {}
set band_halos [list $south_halo]
for {set i 0} {$i < [llength $slots] - 1} {incr i} {
  set below [pins_north [lindex $orientations $i]]
  set above [expr {![pins_north [lindex $orientations $i+1]]}]
  set halo [expr {($below ? $halo_pin : $halo_pinless) + ($above ? $halo_pin : $halo_pinless)}]
  if {$below || $above} {
    lappend gaps band
    lappend band_halos $halo
  } else {
    lappend gaps $halo
  }
}
lappend band_halos $north_halo
if {[llength $band_halos] != [llength $bands]} {
  error "floorplan: the column leaves [llength $band_halos] bands, the settings name [llength $bands]"
}
set column_area [expr {($sram_width + 2 * $halo_pinless) * ([tcl::mathop::+ {*}$heights] + [llength $slots] * ($halo_pin + $halo_pinless))}]

# cell area by band, and the area that the scan swap adds
set band_area [dict create]
foreach band $bands {
  dict set band_area $band 0.0
}
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $scan_plain_cells} {
    incr flops
  }
  set name [plain_name $inst]
  foreach rule $band_rules {
    lassign $rule pattern shares
    if {[regexp $pattern $name]} {
      foreach {band share} $shares {
        dict set band_area $band [expr {[dict get $band_area $band] + $share * $area}]
      }
      break
    }
  }
}
set db [ord::get_db]
set scan_area [expr {$flops * $row_height * ([microns [[$db findMaster $scan_cell] getWidth]] - [microns [[$db findMaster [lindex $scan_plain_cells 0]] getWidth]])}]

# Outline: the settings' height, or with OUTLINE_UTILIZATION (percent) the
# height at which the cells after scan fill that share of the free area.
set core_width [expr {$die_width - 2 * $core_margin_x}]
if {[info exists ::env(OUTLINE_UTILIZATION)] && $::env(OUTLINE_UTILIZATION) ne ""} {
  set free [expr {($cell_area + $scan_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
  set die_height [expr {ceil((($free + $column_area) / $core_width + 2 * $core_margin_y) / $row_height) * $row_height}]
}
set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source flow/common/tracks.tcl

# band heights: the least height each, the rest by area
set fixed [tcl::mathop::+ {*}$heights {*}[lsearch -all -inline -not $gaps band] {*}$band_halos]
set spare [expr {[lindex $core 3] - [lindex $core 1] - $fixed - [llength $bands] * $band_least_height}]
set logic {}
foreach band $bands {
  dict set logic $band [expr {$band_least_height + $spare * [dict get $band_area $band] / $cell_area}]
}

# column, south to north, on the row grid and centred on the site grid
set core_bottom [lindex $core 1]
set x [expr {round(($die_width - $sram_width) / 2 / $site_width) * $site_width}]
set y [expr {$core_bottom + [dict get $logic [lindex $bands 0]] + $south_halo}]
set band 1
set pin [expr {round($halo_pin * $units)}]
set pinless [expr {round($halo_pinless * $units)}]
puts $report [format "%-10s %-8s %-6s %10s %10s" slot master orient x y]
for {set i 0} {$i < [llength $slots]} {incr i} {
  set slot [lindex $slots $i]
  set inst [dict get $placed $slot]
  set orientation [lindex $orientations $i]
  set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  if {[pins_north $orientation]} {
    odb::dbBox_create $inst $pinless $pinless $pinless $pin
  } else {
    odb::dbBox_create $inst $pinless $pin $pinless $pinless
  }
  puts $report [format "%-10s %-8s %-6s %10.2f %10.2f" $slot [string range [[$inst getMaster] getName] 14 19] $orientation $x $y]
  set y [expr {$y + [lindex $heights $i]}]
  if {$i < [llength $gaps]} {
    set gap [lindex $gaps $i]
    if {$gap eq "band"} {
      set y [expr {$y + [lindex $band_halos $band] + [dict get $logic [lindex $bands $band]]}]
      incr band
    } else {
      set y [expr {$y + $gap}]
    }
  }
}
if {$y + $north_halo > [lindex $core 3]} {
  error "floorplan: the column ends at $y um, over the core"
}

# Rows around the macros and their halos. cut_rows takes one halo for every
# edge, so we cut at the pinless halo and then take the rows out of the wider
# halo at each pin edge.
proc cut_row_box {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set width [$site getWidth]
    set orientation [$row getOrient]
    set y [$box yMin]
    set pieces {}
    if {[$box xMin] < $x1} {
      lappend pieces [$box xMin] [expr {($x1 - [$box xMin]) / $width}]
    }
    if {[$box xMax] > $x2} {
      set start [expr {[$box xMin] + (($x2 - [$box xMin] + $width - 1) / $width) * $width}]
      lappend pieces $start [expr {([$box xMax] - $start) / $width}]
    }
    odb::dbRow_destroy $row
    set part 0
    foreach {x count} $pieces {
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$part $site $x $y $orientation HORIZONTAL $count $width
        incr part
      }
    }
  }
}

cut_rows -halo_width_x $halo_pinless -halo_width_y $halo_pinless
foreach inst [dict values $placed] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $pinless}]
  set x2 [expr {[$box xMax] + $pinless}]
  if {[pins_north [$inst getOrient]]} {
    cut_row_box $block $x1 [$box yMax] $x2 [expr {[$box yMax] + $pin}]
  } else {
    cut_row_box $block $x1 [expr {[$box yMin] - $pin}] $x2 [$box yMin]
  }
}

# Side channels beside the slots that the settings clear hold no rows, so
# that the signals passing those SRAMs have all of the vertical tracks there.
# A placement blockage marks each for the global route.
set core_box [$block getCoreArea]
set cleared 0.0
foreach entry $clear_channels {
  lassign [split $entry :] slot side
  set inst [dict get $placed $slot]
  set box [$inst getBBox]
  set y1 [expr {[$box yMin] - ([pins_north [$inst getOrient]] ? $pinless : $pin)}]
  set y2 [expr {[$box yMax] + ([pins_north [$inst getOrient]] ? $pin : $pinless)}]
  set spans {}
  if {$side ne "east"} {
    lappend spans [$core_box xMin] [expr {[$box xMin] - $pinless}]
  }
  if {$side ne "west"} {
    lappend spans [expr {[$box xMax] + $pinless}] [$core_box xMax]
  }
  foreach {x1 x2} $spans {
    cut_row_box $block $x1 $y1 $x2 $y2
    create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $units}}]
    set cleared [expr {$cleared + double($x2 - $x1) * ($y2 - $y1) / $units / $units}]
  }
}

# pins: tuner on the south edge, the rest on the north edge, the profile lanes
# in lane order and the clock in the middle
proc edge_span {side from to} {
  global die_width
  format "%s:%.2f-%.2f" $side [expr {$from * $die_width}] [expr {$to * $die_width}]
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# A released layout's pins stay where chip integration has them; the rules
# below placed them first.
if {$released_pins ne ""} {
  source flow/common/released_pins.tcl
  place_released_pins $released_pins
} else {
  lassign $south_pins patterns from to
  set_io_pin_constraint -region [edge_span bottom $from $to] -pin_names [port_names $patterns]
  foreach group $north_pins {
    lassign $group patterns from to
    set_io_pin_constraint -region [edge_span top $from $to] -pin_names [port_names $patterns]
  }
  set lanes [expr {[llength [get_ports prof_data[*]]] / $lane_width}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    for {set bit 0} {$bit < $lane_width} {incr bit} {
      lappend names "prof_data\[[expr {$lane * $lane_width + $bit}]\]"
    }
    set middle [expr {(2.0 * $lane + 1) / (2 * $lanes)}]
    set_io_pin_constraint -region [edge_span top [expr {$middle - $lane_span / 2}] [expr {$middle + $lane_span / 2}]] -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
  }
  place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
  place_pins -hor_layers Metal3 -ver_layers $pin_layers -corner_avoidance 20
}

# figures
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set free_area [expr {$core_area - $column_area}]
puts $report ""
puts $report [format "%-10s %12s %10s" band "area (um2)" "height"]
foreach band $bands halo $band_halos {
  puts $report [format "%-10s %12.1f %10.2f" $band [dict get $band_area $band] [expr {[dict get $logic $band] + $halo}]]
}
puts $report ""
puts $report [format "outline %.2f x %.2f um" $die_width $die_height]
puts $report [format "cell area %.1f um2, %d flops to swap (+%.1f um2 of scan)" $cell_area $flops $scan_area]
puts $report [format "core %.1f um2, column with halos %.1f um2, free %.1f um2" $core_area $column_area $free_area]
puts $report [format "utilization after scan %.1f%%" [expr {100 * ($cell_area + $scan_area) / $free_area}]]
puts $report [format "side channels cleared beside %s: %.1f um2, leaving %.1f%% for the cells after scan" \
  [join $clear_channels ", "] $cleared [expr {100 * ($cell_area + $scan_area) / ($free_area - $cleared)}]]
close $report

source flow/common/save.tcl
