set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

# one corner a session, so that no view of another corner mixes in
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {![file exists $database]} {
  error "no database $database"
}
if {[file extension $database] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Insertion delay and skew are figures of the tree itself, so the on-chip
# variation derates of the constraints are taken off before measuring.
unset_timing_derate

# parasitics from a SPEF where one is given (CORNER in its name stands for
# the corner), else estimated from the placement
set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  read_spef $spef
  set parasitics $spef

  # a clock net that the SPEF misses would be timed with no wire at all
  with_output_to_variable missing {report_parasitic_annotation -report_unannotated}
  foreach line [split $missing "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      error "unparsed line of the annotation report: $line"
    }
    if {[llength [get_property $pin clocks]]} {
      error "the clock net driven by $line has no parasitics in $spef"
    }
  }
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "corner $corner, database $database, parasitics $parasitics"

# sinks: register and macro clock pins, and clock gate inputs
set sinks [all_registers -clock_pins]
set gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
  -filter "lib_pin_name == CLK"]
set failures {}
set arrivals [dict create clk {} ring_clk {}]
set gate_arrivals [dict create clk {} ring_clk {}]

proc sink_arrival {pin} {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $::arrivals $clocks]} {
    lappend ::failures "$name is clocked by {$clocks}, not by one of clk and ring_clk"
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
    lappend ::failures "$name has no clock arrival ($arrival)"
    return ""
  }
  return [list $clocks $arrival $name]
}

foreach pin $sinks {
  set found [sink_arrival $pin]
  if {$found ne ""} {
    dict lappend arrivals [lindex $found 0] [lrange $found 1 2]
  }
}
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
  puts [format "%s %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock $corner [llength $sorted] $earliest $latest $skew]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion delay %.3f ns at %s is over %.3f ns" \
      $clock $latest $latest_pin $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns is over %.3f ns" $clock $skew $max_skew]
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

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock tree failed at $corner: [llength $failures] failures"
  exit 1
}
puts "clock tree passed at $corner"
