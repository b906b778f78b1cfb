# Read the libraries and the previous stage's database, or the netlist for the
# floorplan, then the constraints and wire values.

set_thread_count $::env(THREADS)

source flow/common/limits.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[string match *.v $::env(STAGE_IN)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(LEVEL)
} else {
  read_db $::env(STAGE_IN)
}

if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
  read_layout_limits
}
source $::env(RC_FILE)
