# Branch scan chains, stitched on the global placement. The chains are walked
# by section of the SRAM column, cut at each stacked pair of SRAMs, because
# every link that passes a stack takes a track in the side channels there.

source flow/branch/settings.tcl
source flow/common/load.tcl

set block [ord::get_db_block]
set macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list $inst [[$inst getBBox] yMin]] : [continue]}
}]]
set scan_section_cuts {}
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
  set lower [lindex $lower 0]
  set upper [lindex $upper 0]
  if {[$lower getOrient] eq "R0" && [$upper getOrient] eq "MX"} {
    lappend scan_section_cuts [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
  }
}

set scan_end_on_reset 1
source flow/common/scan_stitch.tcl
source flow/common/save.tcl
