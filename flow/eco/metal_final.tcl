# Final database of the top after a metal-only change: the start's fillers
# stay, and the spares that the change took are left out of the spare check.

source flow/top/load_scenes.tcl
source flow/common/layout_checks.tcl
source flow/top/spares.tcl
load_mode func $::env(SDC)
load_mode shift $::env(SHIFT_SDC)
propagate_clocks

check_placement
global_connect

# The database goes out before extraction, which drops the router's patches.
source flow/common/save.tcl
set fillers [lmap cell $fill_cells {get_lib_cells */$cell}]
write_verilog -remove_cells $fillers $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(STAGE_OUT)_pg.v

# One extraction with the kit's rules, and a SPEF for each corner with the
# capacitance unit scaled
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)_nominal.spef
set handle [open $::env(STAGE_OUT)_nominal.spef]
set nominal [read $handle]
close $handle
file delete $::env(STAGE_OUT)_nominal.spef
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $nominal line value unit]} {
  error "final: the SPEF gives no capacitance unit"
}
dict for {corner scale} $rc_scale {
  set handle [open $::env(STAGE_OUT)_$corner.spef w]
  puts -nonewline $handle [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $nominal]
  close $handle
}
foreach scene [scene_names] {
  read_spef -corner $scene $::env(STAGE_OUT)_[lindex [split $scene _] end].spef
}

stand_in_branch_clocks
clock_report 6_final
spare_report $::env(REPORTS)/spare_cells.txt
source flow/top/timing_report.tcl

# Spares that the change took drive its nets; the rest must still be spares.
proc eco_spare_faults {} {
  set handle [open $::env(REPORTS)/eco_changes.rpt]
  set used {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(gate|flop) +\S+ +(?:\S+ +)?(spare_\S+)} $line match kind name]} {
      dict set used $name 1
    }
  }
  close $handle
  if {![dict size $used]} {
    error "final: the change log names no spare"
  }
  lmap fault [spare_faults] {
    regexp {^(\S+?)(/| |:)} $fault match name
    expr {[dict exists $used $name] ? [continue] : $fault}
  }
}

# The route gate's checks, in the branch's form. Its constraint check reads
# the modes again through read_modes.
proc read_modes {} {
  load_mode func $::env(SDC)
  load_mode shift $::env(SHIFT_SDC)
}
set results [list macros [macro_faults] supply_pins [supply_faults] supply_grid [grid_faults {VDD VSS}] \
  unrouted_nets [unrouted_nets] unmatched_constraints [unmatched_constraints] spare_cells [eco_spare_faults]]
foreach mode {func shift} {
  set_mode ${mode}_slow
  lappend results unconstrained_$mode [unconstrained_endpoints $mode]
}
set checks [open $::env(REPORTS)/6_final_checks.rpt w]
foreach {check faults} $results {
  puts $checks "$check [llength $faults]"
  foreach fault [lrange $faults 0 19] {
    puts $checks "  [string trim $fault]"
  }
}
close $checks
