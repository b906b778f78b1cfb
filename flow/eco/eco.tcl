# Functional ECO of the routed top. The patch from scripts/eco_cones.py names
# the registers that the changed RTL adds, the registers whose cone changed,
# and the gates of those cones. Every cell of the start database stays where
# it is: only the old cones go, and the new cells take free sites near their
# pins. The stage ends with an incremental route.

source flow/top/load_scenes.tcl
source flow/common/layout_checks.tcl
source flow/eco/settings.tcl
source $::env(ECO_PATCH)
load_mode func $::env(SDC)
load_mode shift $::env(SHIFT_SDC)
propagate_clocks
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The start database keeps the netlist's escaped brackets in names, so new
# names take them too.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

set db [ord::get_db]
set antenna_master [$db findMaster $antenna_cell]
set scan_master [$db findMaster $scan_cell]

remove_fillers
global_route -start_incremental

# the start's cells, their placement status, and the nets whose pins change
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# loads of a net, diodes aside
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne "NULL" && [[$iterm getInst] getMaster] ne $::antenna_master} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# old cones: the changed registers' D pins come off, then every gate whose
# outputs drive nothing goes, back to the registers, blocks and ports
set removed {}
set old_cone_centre {}
foreach {register d_net} $eco_endpoints {
  set inst [$block findInst [odb_name $register]]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the start database"
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  set queue [list [$net getName]]
  set xs {}
  set ys {}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [live_loads $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set dead 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [live_loads [$output getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend queue [$input getName]
    }
  }
  # the diodes of a dead net go with it
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getMaster] eq $antenna_master} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
  if {[llength $xs]} {
    dict set old_cone_centre $register [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
  }
}
puts "eco: [llength $removed] cells of the old cones removed"

# new cells: added registers as scan flops under their own names, gates
# under their netlist names with a prefix
set added {}
foreach {name master} $eco_added_registers {
  if {$master ni $scan_plain_cells} {
    error "eco: added register $name is a $master"
  }
  set inst [odb::dbInst_create $block $scan_master [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  dict set added $name $inst
}
foreach {name master} $eco_gates {
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $eco_prefix$name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $eco_prefix$name ($master)"
  }
  dict set added $name $inst
}

set added_names {}
dict for {name inst} $added {
  dict set added_names [$inst getName] $name
}

# the start database's net at a source pin
set boundary {}
foreach {net kind source pin} $eco_boundary {
  switch $kind {
    register -
    macro {
      set inst [$block findInst [odb_name $source]]
      if {$inst eq "NULL"} {
        error "eco: $source is not in the start database"
      }
      set found [[$inst findITerm $pin] getNet]
    }
    port {
      set found [[$block findBTerm $source] getNet]
    }
  }
  if {$found eq "NULL"} {
    error "eco: $source $pin has no net"
  }
  dict set boundary $net $found
}

proc patch_net {name} {
  if {[dict exists $::boundary $name]} {
    return [dict get $::boundary $name]
  }
  set full [odb_name $::eco_prefix$name]
  set net [$::block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $full]
  }
  return $net
}

foreach {name pin net_name} $eco_pins {
  set iterm [[dict get $added $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [patch_net $net_name]
  $iterm connect $net
  touch $net
}
foreach {register d_net} $eco_endpoints {
  set net [patch_net $d_net]
  [[$block findInst [odb_name $register]] findITerm D] connect $net
  touch $net
}

# Legal sites for new cells, the widest first, each on the free run of sites
# nearest its first place. The legalizer alone sent flops up to 1,800 um
# away, since few free runs in the north strip are as wide as a flop.
set legal {}
proc rows_in {low high} {
  set found {}
  set first [expr {max(0, int(floor(($low - $::row_base) / double($::row_pitch))))}]
  for {set y [expr {$::row_base + $first * $::row_pitch}]} {$y < $high} {incr y $::row_pitch} {
    if {[dict exists $::row_of $y]} {
      lappend found $y
    }
  }
  return $found
}
proc row_runs {} {
  set occupied {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $::pending [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach y [rows_in [$box yMin] [$box yMax]] {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach region [$::block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach y [rows_in [$box yMin] [$box yMax]] {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach y [rows_in [$box yMin] [$box yMax]] {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  set runs {}
  dict for {y row} $::row_of {
    lassign $row x_min x_max orient site
    set free {}
    set x $x_min
    foreach span [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]] {
      lassign $span a b
      if {$a > $x} {
        lappend free [list $x [expr {min($a, $x_max)}]]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $x_max} {
      lappend free [list $x $x_max]
    }
    dict set runs $y $free
  }
  return $runs
}
# A slice's cells stay above its branch, in the north strip.
proc allowed_span {inst} {
  set name [string range [$inst getName] [string length $::eco_prefix] end]
  if {![string match $::eco_prefix* [$inst getName]]} {
    set name [$inst getName]
  }
  set branch [[$::block findInst u_branch0] getBBox]
  set bottom [$branch yMax]
  if {[regexp {^u_slice([0-9]+)\.} $name match index]} {
    set box [[$::block findInst u_branch$index] getBBox]
    return [list [$box xMin] [$box xMax] $bottom]
  }
  return [list 0 [[$::block getDieArea] xMax] $bottom]
}
proc nearest_run {runs width want_x want_y low high bottom reach} {
  set best ""
  dict for {y free} $runs {
    set dy [expr {abs($y - $want_y)}]
    if {$dy > $reach || $y < $bottom} {
      continue
    }
    lassign [dict get $::row_of $y] x_min x_max orient site
    set index 0
    foreach run $free {
      lassign $run a b
      set a [expr {max($a, $low)}]
      set a [expr {$x_min + (($a - $x_min + $site - 1) / $site) * $site}]
      set b [expr {min($b, $high)}]
      if {$b - $a >= $width} {
        set x [expr {min(max($want_x, $a), $b - $width)}]
        set x [expr {$x_min + (($x - $x_min) / $site) * $site}]
        if {$x < $a} {
          set x $a
        }
        set cost [expr {abs($x - $want_x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $index $x]
        }
      }
      incr index
    }
  }
  return $best
}
set spilled {}
proc place_new {insts} {
  set ::row_of {}
  set core [$::block getCoreArea]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict set ::row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set ::row_base [tcl::mathfunc::min {*}[dict keys $::row_of]]
  set ::row_pitch [[[lindex [$::block getRows] 0] getSite] getHeight]
  set ::pending {}
  foreach inst $insts {
    dict set ::pending [$inst getName] 1
  }
  set runs [row_runs]
  set reach [expr {$::eco_place_reach * $::dbu}]
  set ordered [lsort -integer -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $insts]
  foreach inst $ordered {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] want_x want_y
    lassign [allowed_span $inst] low high bottom
    set best ""
    for {set spill 0} {$best eq "" && $spill <= $::eco_spill_limit} {incr spill $::eco_spill_step} {
      set best [nearest_run $runs $width $want_x $want_y [expr {$low - $spill * $::dbu}] [expr {$high + $spill * $::dbu}] $bottom $reach]
    }
    if {$best eq ""} {
      error "eco: no free run for [$inst getName] within $::eco_place_reach um"
    }
    if {$spill > $::eco_spill_step} {
      lappend ::spilled [format "%s %d um beyond its branch" [$inst getName] [expr {$spill - $::eco_spill_step}]]
    }
    lassign $best cost y index x
    lassign [dict get $::row_of $y] x_min x_max orient site
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::legal [$inst getName] 1
    set free [dict get $runs $y]
    lassign [lindex $free $index] a b
    set pieces {}
    if {$x > $a} {
      lappend pieces [list $a $x]
    }
    if {$x + $width < $b} {
      lappend pieces [list [expr {$x + $width}] $b]
    }
    dict set runs $y [lreplace $free $index $index {*}$pieces]
  }
}

# First places: each new cell at the mean of the pins it connects to, which
# settles in a few passes for cells that connect only to new ones.
proc neighbour_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getMaster] ne $::antenna_master} {
        lappend found $other
      }
    }
  }
  return $found
}
set placed {}
# A gate of a changed register's cone starts where that register's old cone
# stood, whose sites the old gates left free.
foreach {gate registers} $eco_feeds {
  set xs {}
  set ys {}
  foreach register $registers {
    if {[dict exists $old_cone_centre $register]} {
      lassign [dict get $old_cone_centre $register] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    [dict get $added $gate] setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    dict set placed [[dict get $added $gate] getName] 1
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $added {
    set xs {}
    set ys {}
    foreach pin [neighbour_pins $inst] {
      set cell [$pin getInst]
      if {[dict exists $start_cells [$cell getName]]} {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          lassign [$cell getLocation] x y
        }
      } elseif {[dict exists $placed [$cell getName]]} {
        lassign [$cell getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
      dict set placed [$inst getName] 1
    }
  }
}
set first_places {}
# Then every new cell moves to the mean of all pins it connects to, new ones
# included, so that each cone stretches between its sources and its register.
for {set pass 0} {$pass < $eco_relax_passes} {incr pass} {
  set moves {}
  dict for {name inst} $added {
    set xs {}
    set ys {}
    foreach pin [neighbour_pins $inst] {
      set cell [$pin getInst]
      if {[dict exists $start_cells [$cell getName]]} {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          lassign [$cell getLocation] x y
        }
      } else {
        lassign [$cell getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      dict set moves $name [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
  }
  dict for {name place} $moves {
    [dict get $added $name] setLocation {*}$place
  }
}
dict for {name inst} $added {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: $name connects to no placed cell"
  }
  $inst setPlacementStatus PLACED
  dict set first_places $name [$inst getLocation]
}

# The old cones' nets lose their wires now, so that the sites under them are
# free for the new cells; they are routed again at the end.
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Only new cells move in legalization.
proc lock_start {} {
  dict for {name status} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && $status in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start {} {
  dict for {name status} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && $status in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
place_new [dict values $added]
lock_start
detailed_placement -max_displacement $eco_max_displacement
release_start

# Clock, reset and scan enable of the added registers. A flop takes the
# nearest net of the same signal within reach that has room below the fanout
# limit. The rest go in groups of up to that limit onto a copy of the nearest
# such net's driver, fed from the driver's own input net: for the clock that is
# a new leaf beside the old ones, one level below the same branch of the tree.
proc distance {x y net} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found other_x other_y
    if {!$found} {
      continue
    }
    set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}
proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}
# The branch pins' budgets are built into the branches, so the buffer trees
# that feed branch inputs take no new loads: a copied reset driver on the
# tree of rst_n made it arrive 0.64 ns later at the branches.
set branch_feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    while {$net ne "NULL" && ![dict exists $branch_feeds [$net getName]]} {
      dict set branch_feeds [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inputs [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}]
      if {[llength $inputs] != 1 || [[$driver getInst] getMaster] eq $scan_master} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}
# The branch pins in eco_launch_clocks_kept also keep the clock tree of the
# registers that launch them. rst_n had 0.03 ns inside its budget in the
# release, and new leaves on the branch of the tree above its synchronizer
# made that register's clock 0.035 ns later.
proc upstream_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $::branch_feeds [$net getName]]} {
    dict set ::branch_feeds [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return
    }
    set inputs [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}]
    if {[llength $inputs] != 1} {
      return
    }
    set net [[lindex $inputs 0] getNet]
  }
}
proc launching_registers {net found depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth > 100} {
    return $found
  }
  set cell [$driver getInst]
  if {[[$cell getMaster] isSequential]} {
    return [lappend found $cell]
  }
  foreach input [$cell getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
      set found [launching_registers [$input getNet] $found [expr {$depth + 1}]]
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $eco_launch_clocks_kept {
    foreach register [lsort -unique [launching_registers [[$inst findITerm $pin] getNet] {} 0]] {
      upstream_clock [$register findITerm CLK]
    }
  }
}

set hookups {}
set drivers 0
proc hook {flops pin nets} {
  set nets [lmap net $nets {expr {[dict exists $::branch_feeds [$net getName]] ? [continue] : $net}}]
  set reach [expr {$::eco_hookup_reach * $::dbu}]
  set left {}
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops] {
    lassign [centre [list $inst]] x y
    set best NULL
    set best_distance ""
    foreach net $nets {
      if {[live_loads $net] >= $::eco_max_fanout} {
        continue
      }
      set d [distance $x $y $net]
      if {$d ne "" && $d <= $reach && ($best_distance eq "" || $d < $best_distance)} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      lappend left $inst
      continue
    }
    [$inst findITerm $pin] connect $best
    touch $best
    lappend ::hookups [format "%s %s %s %.1f" [$inst getName] $pin [$best getName] [expr {$best_distance / double($::dbu)}]]
  }
  # groups of up to the fanout limit, each within eco_group_radius of its
  # leftmost flop, so that a new driver's wire stays as short as an old leaf's
  set radius [expr {$::eco_group_radius * $::dbu}]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    lassign [$seed getLocation] seed_x seed_y
    set ranked {}
    foreach inst $left {
      lassign [$inst getLocation] x y
      set d [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$d <= $radius} {
        lappend ranked [list $d $inst]
      }
    }
    set group [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 $::eco_max_fanout-1] {lindex $entry 1}]
    set left [lmap inst $left {expr {$inst in $group ? [continue] : $inst}}]
    lappend groups $group
  }
  foreach group $groups {
    lassign [centre $group] x y
    set ranked {}
    foreach net $nets {
      lappend ranked [list [distance $x $y $net] $net]
    }
    set source NULL
    foreach entry [lsort -real -index 0 $ranked] {
      set driver [driver_of [lindex $entry 1]]
      if {$driver eq "NULL"} {
        continue
      }
      set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
      if {[llength $inputs] != 1 || [live_loads [[lindex $inputs 0] getNet]] >= $::eco_max_fanout
          || [dict exists $::branch_feeds [[[lindex $inputs 0] getNet] getName]]} {
        continue
      }
      set source $driver
      set input_net [[lindex $inputs 0] getNet]
      break
    }
    if {$source eq "NULL"} {
      error "eco: no driver of a $pin net with room on its input for [llength $group] flops"
    }
    set master [[$source getInst] getMaster]
    set name ${::eco_prefix}[string tolower $pin]_driver_$::drivers
    set copy [odb::dbInst_create $::block $master $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${::eco_prefix}[string tolower $pin]_net_$::drivers]
    $net setSigType [[lindex $entry 1] getSigType]
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    touch $input_net
    touch $net
    foreach inst $group {
      [$inst findITerm $pin] connect $net
    }
    lappend ::hookups [format "%s drives %d flops, a copy of %s on %s" $name [llength $group] \
      [[$source getInst] getName] [$input_net getName]]
    incr ::drivers
  }
}

set slice_of {}
foreach {name master} $eco_added_registers {
  if {![regexp {^(u_slice[0-9]+)\.} $name match slice]} {
    error "eco: added register $name is outside the slices"
  }
  dict lappend slice_of $slice $name
}
foreach pin {CLK RESET_B} {
  dict for {slice names} $slice_of {
    set nets {}
    foreach {name shared_pin references} $eco_shared {
      if {$shared_pin ne $pin || $name ni $names} {
        continue
      }
      foreach reference $references {
        set inst [$block findInst [odb_name $reference]]
        if {$inst eq "NULL"} {
          error "eco: $reference is not in the start database"
        }
        set net [[$inst findITerm $pin] getNet]
        dict set nets [$net getName] $net
      }
    }
    hook [lmap name $names {dict get $added $name}] $pin [dict values $nets]
  }
}
dict for {slice names} $slice_of {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $slice.* [$inst getName]] && [[$inst getMaster] getName] eq $scan_cell && ![dict exists $added_names [$inst getName]]} {
      set net [[$inst findITerm SCE] getNet]
      dict set nets [$net getName] $net
    }
  }
  hook [lmap name $names {dict get $added $name}] SCE [dict values $nets]
}

# Scan chains: each slice's added flops go into the slice's chain between
# two of its flops next to them, in an order that follows their places.
set chain_file [open $::env(START_REPORTS)/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
proc plain {name} {
  string map {\\ ""} $name
}
set chain_header [lindex $chain_lines 0]
set chains {}
foreach line [lrange $chain_lines 1 end] {
  lassign $line chain index edge x y flop
  dict lappend chains $chain [list $edge [plain $flop]]
}
set insertions {}
dict for {slice names} $slice_of {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[dict get $added $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [mean $xs]
  set centre_y [mean $ys]
  set best ""
  dict for {chain links} $chains {
    for {set index 0} {$index < [llength $links] - 1} {incr index} {
      set from [lindex $links $index 1]
      set to [lindex $links $index+1 1]
      if {![string match $slice.* $from] || ![string match $slice.* $to]} {
        continue
      }
      lassign [[$block findInst [odb_name $from]] getLocation] x y
      set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain link between two flops of $slice"
  }
  lassign $best d chain index
  set links [dict get $chains $chain]
  set from [$block findInst [odb_name [lindex $links $index 1]]]
  set to [$block findInst [odb_name [lindex $links $index+1 1]]]
  set from_net [[$from findITerm Q] getNet]
  set to_scan [$to findITerm SCD]
  if {[$to_scan getNet] ne $from_net} {
    error "eco: [$to getName] does not take scan data from [$from getName]"
  }
  # order: nearest next, from the flop before the insertion
  set left $names
  set order {}
  set current $from
  while {[llength $left]} {
    set best_name ""
    lassign [$current getLocation] x y
    foreach name $left {
      lassign [[dict get $added $name] getLocation] other_x other_y
      set d [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best_name eq "" || $d < $best_d} {
        set best_name $name
        set best_d $d
      }
    }
    lappend order $best_name
    set left [lsearch -all -inline -not -exact $left $best_name]
    set current [dict get $added $best_name]
  }
  $to_scan disconnect
  set previous $from_net
  foreach name $order {
    set inst [dict get $added $name]
    [$inst findITerm SCD] connect $previous
    touch $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $to_scan connect $previous
  touch $previous
  set inserted [lmap name $order {list rising $name}]
  dict set chains $chain [concat [lrange $links 0 $index] $inserted [lrange $links $index+1 end]]
  lappend insertions [format "%s: %d flops into chain %s after %s, before %s" $slice [llength $order] $chain \
    [$from getName] [$to getName]]
}
set chain_file [open $::env(REPORTS)/scan_chains.txt w]
puts $chain_file $chain_header
dict for {chain links} $chains {
  set index 0
  foreach link $links {
    lassign $link edge flop
    set box [[$block findInst [odb_name $flop]] getBBox]
    puts $chain_file [format "%-5s %5d %-8s %10.2f %10.2f  %s" $chain $index $edge \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [string map {\[ \\\[ \] \\\]} $flop]]
    incr index
  }
}
close $chain_file

# Diodes beside the new gates that a branch output drives, as at global route
set diodes 0
dict for {name inst} $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      set diode [odb::dbInst_create $block $antenna_master ${eco_prefix}diode_$diodes]
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
place_new [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] || [dict exists $legal [$inst getName]] ? [continue] : $inst}}]
lock_start
detailed_placement -max_displacement $eco_max_displacement
release_start
global_connect

# The start's cells, and its nets that the patch leaves as they were, are
# held through the repairs, so that only the changed paths are repaired.
proc hold_start {on} {
  dict for {name status} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $on
    }
  }
  dict for {name value} $::start_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![dict exists $::touched $name] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $on
    }
  }
}

proc moved_start_cells {} {
  set moved 0
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lrange $place 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

# New cells and the nets whose pins changed lose their wires and are routed
# again at the end of each incremental session.
proc unwire_touched {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  set count 0
  dict for {name value} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# A global route of the changed nets first, so that the repair sees their
# detours through the crowded north strip: on placement estimates it read
# +0.5 ns where the routed wires then gave -1.6 ns.
unwire_touched
global_route -end_incremental
global_route -start_incremental

# Repair of the changed paths only: the start's cells keep their places and
# sizes, and the margins are those of the top's flow.
estimate_parasitics -global_routing
lock_start
hold_start 1
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[eco_repair_options]
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options] {*}[eco_repair_options]
detailed_placement -max_displacement $eco_max_displacement
check_placement
global_connect
hold_start 0

set rerouted [unwire_touched]
file delete $::env(REPORTS)/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1 {*}[detail_route_limits]

# Repair on the extracted wires, as the top's detailed route does, with the
# start's cells held
hold_start 1
repair_routed $::env(RCX_RULES) $eco_routed_setup_margin $eco_routed_hold_margin
puts "eco: [moved_start_cells] start cells moved"
hold_start 0
release_start
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]

# What changed against the start
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] [[$inst getMaster] getName]
}
set cells_added [lmap name [dict keys $now] {expr {[dict exists $start_cells $name] ? [continue] : $name}}]
set cells_removed [lmap name [dict keys $start_cells] {expr {[dict exists $now $name] ? [continue] : $name}}]
set cells_resized {}
set cells_moved {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $place master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend cells_resized $name
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend cells_moved $name
  }
}
set log [open $::env(REPORTS)/eco_changes.rpt w]
puts $log "cells_added [llength $cells_added]"
puts $log "cells_removed [llength $cells_removed]"
puts $log "cells_resized [llength $cells_resized]"
puts $log "cells_moved [llength $cells_moved]"
puts $log "nets_rerouted $rerouted"
puts $log "router_violations $violations"
puts $log "antenna_violations $antennas"
puts $log "unrouted_nets [llength [unrouted_nets]]"
dict for {name first} $first_places {
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [odb_name $eco_prefix$name]]
  }
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $first x0 y0
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$moved > $eco_max_displacement} {
    puts $log [format "far %s %.1f um from its first place (%.1f %.1f)" [$inst getName] $moved [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
}
foreach line $insertions {
  puts $log "scan $line"
}
foreach line $spilled {
  puts $log "spilled $line"
}
foreach line $hookups {
  puts $log "hookup $line"
}
foreach name [lsort $cells_added] {
  puts $log "added $name [dict get $now $name]"
}
foreach name [lsort $cells_removed] {
  puts $log "removed $name"
}
foreach name [lsort $cells_resized] {
  puts $log "resized $name"
}
foreach name [lsort $cells_moved] {
  puts $log "moved $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $log "net $name"
}
close $log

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

source flow/common/save.tcl
