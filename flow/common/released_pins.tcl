# Pins of a released layout, from the table that scripts/pin_freeze.py writes
# from its final DEF: every signal pin goes back to its released place, layer
# and size, so that a new layout keeps the interface that chip integration has.
# Pins that match a pattern of skip are left to the caller.
proc place_released_pins {table {skip {}}} {
  set block [ord::get_db_block]
  set handle [open $table]
  set placed {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      error "place_released_pins: $table: cannot read '$line'"
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "place_released_pins: $table names $name, which the design does not have"
    }
    if {[skipped_pin $name $skip]} {
      dict set placed $name 1
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set placed $name 1
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $placed [$bterm getName]]} {
      error "place_released_pins: $table has no place for [$bterm getName]"
    }
  }
  puts "released pins: [dict size $placed] from $table"
}

proc skipped_pin {name skip} {
  foreach pattern $skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
