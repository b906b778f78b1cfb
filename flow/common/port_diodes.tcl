# Antenna diodes at a hardened block's inputs. The block's abstract carries no
# gate area, so the parent's antenna check cannot see the gates behind an
# input pin, and a long wire in the parent can charge them. Each input port
# that drives a gate gets a diode cell on its net, placed beside the pin; a
# detailed placement must follow to legalize it.

proc protect_input_ports {diode_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  if {$master eq "NULL"} {
    error "protect_input_ports: no cell $diode_cell"
  }
  set diode_pin [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![llength [$net getITerms]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    set inst [odb::dbInst_create $block $master "port_diode_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    incr count
  }
  return $count
}
