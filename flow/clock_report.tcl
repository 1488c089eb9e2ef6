# A sink's arrival is taken midway between its early and late arrival, so
# that the derates of the constraints cancel.
proc sink_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc clock_sinks {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [sink_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  lsort -real -index 1 $arrivals
}

# insertion delay and skew over every sink, macro clock pins included, a row
# for each clock and corner; returns the targets missed
proc report_clock_sinks {file} {
  set limit_insertion $::env(CLOCK_MAX_INSERTION)
  set limit_skew $::env(CLOCK_MAX_SKEW)
  set misses {}
  set channel [open $file w]
  puts $channel [format "%-9s %-6s %6s %8s %8s %8s %8s %8s %8s %8s" \
    clock corner sinks earliest mean latest skew registers macro_min macro_max]
  foreach clock {clk ring_clk} {
    foreach corner {slow fast} {
      set sinks [clock_sinks $clock $corner]
      if {![llength $sinks]} {
        lappend misses "$clock has no propagated sinks at $corner"
        continue
      }
      set times [lmap sink $sinks {lindex $sink 1}]
      set macro_times {}
      set register_times {}
      foreach sink $sinks {
        if {[string match *u_macro/* [lindex $sink 0]]} {
          lappend macro_times [lindex $sink 1]
        } else {
          lappend register_times [lindex $sink 1]
        }
      }
      set register_skew [expr {[tcl::mathfunc::max {*}$register_times] \
        - [tcl::mathfunc::min {*}$register_times]}]
      set earliest [lindex $times 0]
      set latest [lindex $times end]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set skew [expr {$latest - $earliest}]
      set macro_min [expr {[llength $macro_times] ? [tcl::mathfunc::min {*}$macro_times] : 0}]
      set macro_max [expr {[llength $macro_times] ? [tcl::mathfunc::max {*}$macro_times] : 0}]
      puts $channel [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner \
        [llength $sinks] $earliest $mean $latest $skew $register_skew $macro_min $macro_max]
      if {$latest > $limit_insertion} {
        lappend misses [format "%s at %s: insertion delay %.3f ns over %s" \
          $clock $corner $latest $limit_insertion]
      }
      if {$skew > $limit_skew} {
        lappend misses [format "%s at %s: skew %.3f ns over %s" $clock $corner $skew $limit_skew]
      }
      foreach {label part} [list earliest [lrange $sinks 0 4] latest [lreverse [lrange $sinks end-4 end]]] {
        foreach sink $part {
          puts $channel [format "    %-8s %8.3f  %s" $label [lindex $sink 1] [lindex $sink 0]]
        }
      }
    }
  }
  foreach miss $misses {
    puts $channel "OVER: $miss"
  }
  close $channel
  return $misses
}
