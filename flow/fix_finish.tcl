source flow/common.tcl
source flow/corners.tcl
source flow/eco_report.tcl
set out $::env(FIX_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_corner_libraries
read_def $out/final.def
read_constraints_after_tree
read_wire_rc {slow fast}
set block [ord::get_db_block]
set fill $::env(FILL_CELLS)
set faults {}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# cells and clock tree against the start, fill included
set before {}
foreach line [read_lines $out/start_cells.txt] {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
set after {}
foreach inst [$block getInsts] {
  dict set after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set counts [cell_changes $before $after]
dict for {label names} $counts {
  if {[llength $names]} {
    lappend faults "[llength $names] cells $label: [lrange $names 0 9]"
  }
}
set tree_changes [clock_tree_changes start [read_lines $out/start_clock.txt] change [clock_tree]]
if {[llength $tree_changes]} {
  lappend faults "the clock tree changed in [llength $tree_changes] lines: [lrange $tree_changes 0 3]"
}

# the router's report of the markers that it left, empty when it left none
set markers [llength [read_lines $out/route_drc.rpt]]
if {$markers} {
  lappend faults "router markers left, $markers lines in route_drc.rpt"
}
set antennas [check_antennas -report_file $out/antennas.txt]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}

write_db $out/12_final.odb
write_verilog -remove_cells $fill $out/final.v

# timing on the change's own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_parasitics $out/final.spef
set figures [dict create \
  "setup WNS, slow (ns)" [format %.3f [worst_slack_at max slow]] \
  "setup WNS, fast (ns)" [format %.3f [worst_slack_at max fast]] \
  "hold WNS, slow (ns)" [format %.3f [worst_slack_at min slow]] \
  "hold WNS, fast (ns)" [format %.3f [worst_slack_at min fast]] \
  "slew violations" [sta::max_slew_violation_count] \
  "capacitance violations" [sta::max_capacitance_violation_count] \
  "fanout violations" [sta::max_fanout_violation_count]]
lappend faults {*}[violations $figures]

# every path through a pin that the change moved, worst setup and hold at
# each corner, beside the same figures of the start
set start_slacks {}
foreach line [read_lines $out/start_paths.txt] {
  dict set start_slacks [lindex $line 0] [lrange $line 1 end]
}
set channel [open $out/fix_paths.txt w]
puts $channel [format "%-52s %21s %21s %21s %21s" "pin moved, start and change (ns)" "setup slow" \
  "setup fast" "hold slow" "hold fast"]
foreach line [read_lines $out/moved.txt] {
  set pin [lindex $line 0]
  set row [format "%-52s" $pin]
  foreach {side corner} {max slow max fast min slow min fast} before [dict get $start_slacks $pin] {
    append row [format " %10s %10s" $before [through_slack $pin $side $corner]]
  }
  puts $channel $row
}
close $channel
foreach {side corner} {max slow min fast} {
  report_checks -path_delay $side -scenes $corner -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 > $out/worst_${side}_${corner}.txt
}

set channel [open $out/fix.txt w]
puts $channel [format "%-32s %10s" figure change]
dict for {name value} $figures {
  puts $channel [format "%-32s %10s" $name $value]
}
puts $channel ""
foreach label {added resized moved removed} {
  puts $channel "cells $label: [llength [dict get $counts $label]]"
}
puts $channel "clock tree: [expr {[llength $tree_changes] ? "changed" : "unchanged"}]"
puts $channel "router markers: $markers"
puts $channel "antenna violations: $antennas"
foreach fault $faults {
  puts $channel "FAIL $fault"
}
close $channel
if {[llength $faults]} {
  error "the metal change fails: [join $faults {; }]"
}
puts "metal change done"
