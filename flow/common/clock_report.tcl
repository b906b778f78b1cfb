# Clock insertion and skew over every register and SRAM clock pin, from the
# late arrival of each pin's active edge in one scene of a mode (derates
# included). Registers on an inverted clock count from the source's falling
# edge. Both procs leave the session in mode func.

proc clock_sink_latencies {mode scene} {
  set_mode $mode
  set falls {}
  foreach clock [all_clocks] {
    dict set falls [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 1]]
  }
  set found {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    foreach line [split $text \n] {
      if {[regexp {\((\S+) ([\^v])\) r -?[0-9.]+:(-?[0-9.]+)} $line -> name edge late]} {
        set start [expr {$edge eq "^" ? 0.0 : [dict get $falls $name]}]
        dict set found [get_full_name $pin] [list [expr {$late - $start}] [get_property [$pin instance] ref_name] $edge]
      }
    }
  }
  set_mode func
  return $found
}

proc report_clock_sinks {mode scene file} {
  set sinks [clock_sink_latencies $mode $scene]
  if {![dict size $sinks]} {
    error "report_clock_sinks: no clock pin has an arrival in scene $scene"
  }
  set groups [dict create all {} sram {} rising {} inverted {}]
  dict for {pin value} $sinks {
    lassign $value latency cell edge
    dict lappend groups all $latency
    if {[string match RM_* $cell]} {
      dict lappend groups sram $latency
    } elseif {$edge eq "^"} {
      dict lappend groups rising $latency
    } else {
      dict lappend groups inverted $latency
    }
  }

  set out [open $file w]
  puts $out "Clock sinks in mode $mode, scene $scene: late arrival of the active edge, derates included (ns)"
  puts $out ""
  puts $out [format "%-10s %6s %9s %9s %9s" group sinks earliest latest skew]
  dict for {group values} $groups {
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-10s %6d %9.3f %9.3f %9.3f" $group [llength $values] $low $high [expr {$high - $low}]]
  }
  set all [dict get $groups all]
  puts $out ""
  puts $out [format "insertion %.3f" [tcl::mathfunc::max {*}$all]]
  puts $out [format "skew %.3f" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

  set ranked [lsort -real -index 1 [lmap {pin value} $sinks {list $pin [lindex $value 0]}]]
  puts $out ""
  puts $out "earliest"
  foreach entry [lrange $ranked 0 4] {
    puts $out [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $out "latest"
  foreach entry [lrange $ranked end-4 end] {
    puts $out [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $out "SRAM clock pins"
  foreach entry $ranked {
    if {[string match RM_* [lindex [dict get $sinks [lindex $entry 0]] 1]]} {
      puts $out [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
  close $out
}
