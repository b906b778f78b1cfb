# A level's own repair limits, where it has them (flow/LEVEL/limits.tcl), read
# into a mode after its constraints
proc read_layout_limits {args} {
  set limits flow/[dict get {bdc_branch branch kielce_bdc top} $::env(LEVEL)]/limits.tcl
  if {[file exists $limits]} {
    read_sdc {*}$args $limits
  }
}
