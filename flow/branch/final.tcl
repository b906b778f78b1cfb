# Branch final database: fillers and supplies, the database, DEF and netlists,
# parasitics at three corners, and the final timing and checks

source flow/branch/settings.tcl
source flow/common/load_corners.tcl
source flow/common/layout_checks.tcl
source flow/common/clock_report.tcl
source flow/common/scene_report.tcl

set ::clock_tree_built 1
read_modes

# fill and supplies
filler_placement $filler_cells
check_placement
global_connect

# The database goes out before extraction, which drops the router's patches.
source flow/common/save.tcl
set fillers [lmap cell $filler_cells {get_lib_cells */$cell}]
write_verilog -remove_cells $fillers $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(STAGE_OUT)_pg.v

# Parasitics: one extraction with the nominal rules, and a SPEF for each
# corner with the capacitance unit scaled.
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
foreach {scene corner} {slow slow fast fast shift_slow slow shift_fast fast} {
  read_spef -corner $scene $::env(STAGE_OUT)_$corner.spef
}

report_scenes 6_final
report_clock_sinks func slow $::env(REPORTS)/6_final_clock_sinks.rpt
write_layout_checks 6_final
