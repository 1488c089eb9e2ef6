set corner $::env(CLOCK_CORNER)
set netlist $::env(CLOCK_NETLIST)
set spef $::env(CLOCK_SPEF)
set libs $::env(CLOCK_LIBS)
set sdc $::env(SDC_FUNC)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

# optional targets of a layout that must keep another's clock: the ring
# clock's own skew bound, and the mean clk insertion within a tolerance of
# a reference
set ring_max_skew [expr {[info exists ::env(CLOCK_RING_MAX_SKEW)] && $::env(CLOCK_RING_MAX_SKEW) ne "" \
  ? $::env(CLOCK_RING_MAX_SKEW) : $max_skew}]
set mean_reference [expr {[info exists ::env(CLOCK_MEAN_REFERENCE)] ? $::env(CLOCK_MEAN_REFERENCE) : ""}]
set mean_tolerance [expr {[info exists ::env(CLOCK_MEAN_TOLERANCE)] ? $::env(CLOCK_MEAN_TOLERANCE) : ""}]

proc stop {message} {
  puts "FAIL $message"
  puts "clock tree on sign-off parasitics failed at $::corner"
  exit 1
}

# inputs of the corner
if {[llength $libs] == 0} {
  stop "no Liberty file given for $corner"
}
foreach file [list $netlist $spef $sdc {*}$libs] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
set limits {max_insertion max_skew ring_max_skew}
if {$mean_reference ne ""} {
  lappend limits mean_reference mean_tolerance
}
foreach limit $limits {
  if {![string is double -strict [set $limit]]} {
    stop "limit $limit is not a number: [set $limit]"
  }
}

# one corner a session, so that no view of another corner mixes in
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
} message]} {
  stop "reading the libraries: $message"
}

# The netlist and SPEF readers only warn of a cell without a library (a
# macro left as a black box) or of a net that the netlist lacks (a SPEF of
# another layout), so their messages are caught and any warning fails.
proc read_quietly {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "reading $what: $message"
  }
  set warnings [lsearch -all -inline [split $text "\n"] Warning*]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    stop "reading $what: [llength $warnings] warnings"
  }
}

read_quietly $netlist [list read_verilog $netlist]
read_quietly "$netlist, top $::env(TOP)" [list link_design $::env(TOP)]
read_quietly $spef [list read_spef $spef]

# The constraints are read as sign-off reads them, with the tree built, so
# that the port budgets take their reference pins from this layout.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# Insertion delay and skew are figures of the tree itself, so the on-chip
# variation derates of the constraints are taken off before measuring.
unset_timing_derate
puts "corner $corner, netlist $netlist, parasitics $spef"
foreach lib $libs {
  puts "  liberty $lib"
}

# a clock net that the SPEF misses would be timed with no wire at all
set failures {}
with_output_to_variable missing {report_parasitic_annotation -report_unannotated}
foreach line [split $missing "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {[get_pins -quiet $line] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $line]]
  } elseif {[get_ports -quiet $line] ne ""} {
    set net [get_nets -quiet $line]
  } else {
    stop "unparsed line of the annotation report: $line"
  }

  # the outputs of the spare cells are left open
  if {$net in {"" NULL}} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[llength [get_property $load clocks]]} {
      lappend failures "the clock net driven by $line has no parasitics in $spef"
      break
    }
  }
}

foreach clock {clk ring_clk} {
  set found [get_clocks -quiet $clock]
  if {$found eq ""} {
    stop "the constraints define no clock $clock"
  }
  if {![get_property $found is_propagated]} {
    lappend failures "$clock is not propagated"
  }
}

# sinks: register and macro clock pins, and clock gate inputs
set arrivals [dict create clk {} ring_clk {}]
set gate_arrivals [dict create clk {} ring_clk {}]
set sink_failures {}

proc sink_arrival {pin} {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $::arrivals $clocks]} {
    lappend ::sink_failures "$name is clocked by {$clocks}, not by one of clk and ring_clk"
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6} {
    lappend ::sink_failures "$name has no propagated clock arrival ($arrival)"
    return ""
  }
  return [list $clocks $arrival $name]
}

foreach pin [all_registers -clock_pins] {
  set found [sink_arrival $pin]
  if {$found ne ""} {
    dict lappend arrivals [lindex $found 0] [lrange $found 1 2]
  }
}
set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
  -filter "lib_pin_name == CLK"]
foreach pin $gates {
  set found [sink_arrival $pin]
  if {$found ne ""} {
    dict lappend gate_arrivals [lindex $found 0] [lrange $found 1 2]
  }
}

# The skew counts the register and macro pins, where data is launched and
# captured. A clock gate input is a node inside the tree, ahead of its own
# leaves, so it is held to the insertion limit only.
foreach clock {clk ring_clk} {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  if {[llength $sorted] == 0} {
    lappend failures "$clock reaches no sink"
    continue
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 0}]] / [llength $sorted]}]
  puts [format "%s %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock $corner [llength $sorted] $earliest $latest $mean $skew]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion delay %.3f ns at %s is over %.3f ns" \
      $clock $latest $latest_pin $max_insertion]
  }
  set skew_limit [expr {$clock eq "ring_clk" ? $ring_max_skew : $max_skew}]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns is over %.3f ns" $clock $skew $skew_limit]
  }
  if {$clock eq "clk" && $mean_reference ne "" && abs($mean - $mean_reference) > $mean_tolerance} {
    lappend failures [format "%s mean insertion %.3f ns is more than %.3f ns from %.3f ns" \
      $clock $mean $mean_tolerance $mean_reference]
  }

  set gated [lsort -real -index 0 [dict get $gate_arrivals $clock]]
  if {[llength $gated]} {
    lassign [lindex $gated end] gate_latest gate_pin
    puts [format "  %d clock gates, latest %.3f ns at %s" [llength $gated] $gate_latest $gate_pin]
    if {$gate_latest > $max_insertion} {
      lappend failures [format "%s insertion delay %.3f ns at %s is over %.3f ns" \
        $clock $gate_latest $gate_pin $max_insertion]
    }
  }
}

# a broken tree fails at every sink, so only the first few are listed
if {[llength $sink_failures]} {
  lappend failures "[llength $sink_failures] sinks without a clock arrival"
}
foreach failure [concat $failures [lrange $sink_failures 0 9]] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock tree on sign-off parasitics failed at $corner: [llength $failures] failures"
  exit 1
}
puts "clock tree on sign-off parasitics passed at $corner"
