# Read a stage's database for timing at two corners and in both modes. The
# slow corner takes LIB_FILES and the fast corner FAST_LIB_FILES, with the
# branch's views of each where the level has them. read_modes then makes mode
# func of the function constraints and mode shift of the shift constraints,
# each timed at both corners (scenes slow, fast, shift_slow, shift_fast), so
# that every repair sees setup and hold in both modes at once.
#
# Behind the clock tree, set ::clock_tree_built to 1 before read_modes: the
# port budgets then count from the tree's mean arrival, which the SDC finds.

set_thread_count $::env(THREADS)
source flow/common/limits.tcl

set corner_libs [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
if {[info exists ::env(BRANCH_LIB_FILES)]} {
  dict set corner_libs slow [concat $::env(BRANCH_LIB_FILES) [dict get $corner_libs slow]]
  dict set corner_libs fast [concat $::env(BRANCH_FAST_LIB_FILES) [dict get $corner_libs fast]]
}

define_corners slow fast
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(STAGE_IN)
source $::env(RC_FILE)

# The first set_mode renames the session's default mode, which keeps the
# scenes slow and fast. Shift gets scenes of its own on the same libraries
# before its constraints are read, since the SDC finds the tree's mean arrival
# in its mode's scenes.
proc read_modes {} {
  global corner_libs
  set_mode func
  read_sdc -mode func $::env(SDC)
  read_layout_limits -mode func
  if {"shift" ni [lmap mode [get_modes] {get_name $mode}]} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [dict get $corner_libs slow]
    define_scene shift_fast -mode shift -liberty [dict get $corner_libs fast]
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  read_layout_limits -mode shift
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
