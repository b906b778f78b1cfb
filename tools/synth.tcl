# Synthesis of one level. The make include passes the level's top, file list,
# constraints, black boxes and output folder in the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $out/reports
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count $::env(THREADS)

# libraries: kit cells first, they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef $::env(SYNTH_EXTRA_LEFS) {
  read_lef $lef
}

# Plain flops are mapped to sg13g2_dfrbpq_1 alone, since the flow swaps each
# one for sg13g2_sdfrbpq_1 after the floorplan. Clock gates and the falling-edge
# clock are instantiated by the RTL wrappers only; delay cells are kept for hold
# repair in layout.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# sources
set files {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend files $line
  }
}
close $list
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$files

# Registers stay as written, under their own names and polarity, so that the
# sign-off's register checks and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A build's area and speed move by about 2% with the order in which the
# gates are met. The branch's outline leaves it at most 62% utilization, so
# it takes the best of four draws (release 2.3's branch: 1,160,129 um2 and
# 0.27 ns short by the estimate, against 1,169,868 um2 and 0.32 ns for the
# first draw alone).
if {$top eq "bdc_branch"} {
  synthesize -effort high -tries 4
} else {
  synthesize -effort high
}

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt

# cells, registers and area by unit, from the first level of instance names
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set units {}
set area {}
set flops {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit "(top)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit 0
    dict set area $unit 0.0
    dict set flops $unit 0
  }
  dict incr units $unit
  # A boxed block has no area in its library.
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  if {[dict exists $registers $name]} {
    dict incr flops $unit
  }
}
set report [open $reports/synth_units.rpt w]
puts $report [format "%-24s %8s %10s %14s" unit cells registers "area (um2)"]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-24s %8d %10d %14.1f" $unit [dict get $units $unit] [dict get $flops $unit] [dict get $area $unit]]
}
close $report

write_netlist -flat -paths $out/1_synth.v
