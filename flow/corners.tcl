# From the clock tree on, every stage times the slow corner for setup and
# both corners for hold. Hold into the macros is longer at the slow corner
# (address 0.85 ns, data and mask 1.05 ns) than at the fast one.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }
}

proc load_stage_corners {name} {
  read_corner_libraries
  read_db $::build/$name.odb
  read_mission_constraints
  free_test_inputs
  read_wire_rc {slow fast}
}

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree stands.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_mission_constraints
  free_test_inputs
}

# worst slack of one side (max or min) at one corner
proc worst_slack_at {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+ \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    error "no $side paths at the $corner corner"
  }
  tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 0}]
}

# setup at the slow corner, hold at both, and the cell area
proc report_stage_timing {file} {
  set channel [open $file w]
  puts $channel [format "setup_slack %.3f" [worst_slack_at max slow]]
  foreach corner {slow fast} {
    puts $channel [format "hold_slack_%s %.3f" $corner [worst_slack_at min $corner]]
  }
  close $channel
  report_tns >> $file
  report_design_area >> $file
}

# worst slack of the paths through one pin, "-" where none runs
proc through_slack {pin side corner} {
  with_output_to_variable text {
    report_checks -through [get_pins $pin] -path_delay $side -scenes $corner -format end -digits 3
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+ \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    return "-"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 0}]]
}
