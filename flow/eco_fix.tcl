source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
source flow/eco_report.tcl
set out $::env(ECO_DIR)
file mkdir $out

read_corner_libraries
read_db $::env(ECO_DATABASE)
read_constraints_after_tree
read_wire_rc {slow fast}
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set block [ord::get_db_block]

proc timing_figures {} {
  dict create \
    "setup WNS, slow (ns)" [format %.3f [worst_slack_at max slow]] \
    "setup TNS (ns)" [report_value report_tns] \
    "hold WNS, slow (ns)" [format %.3f [worst_slack_at min slow]] \
    "hold WNS, fast (ns)" [format %.3f [worst_slack_at min fast]] \
    "hold TNS (ns)" [report_value {report_tns -min}] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count]
}

proc write_layout {} {
  write_def $::out/final.def
  write_verilog -remove_cells $::env(FILL_CELLS) $::out/final.v
}

proc write_report {before after changes} {
  set channel [open $::out/eco_fix.txt w]
  puts $channel [format "%-26s %10s %10s" figure before after]
  dict for {name value} $before {
    puts $channel [format "%-26s %10s %10s" $name $value [dict get $after $name]]
  }
  puts $channel ""
  foreach line $changes {
    puts $channel $line
  }
  close $channel
}

if {$::env(ECO_SPEF) ne ""} {
  read_parasitics $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/input.spef
  read_parasitics $out/input.spef
}
set before [timing_figures]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/before_setup_ends.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/before_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/before_limits.txt

# nothing to repair
if {![llength [violations $before]] && $::env(ECO_EDITS) eq ""} {
  puts "no violations: the layout is written unchanged"
  file copy -force $::env(ECO_DATABASE) $out/12_final.odb
  write_layout
  if {$::env(ECO_SPEF) ne ""} {
    file copy -force $::env(ECO_SPEF) $out/final.spef
  } else {
    file rename -force $out/input.spef $out/final.spef
  }
  write_report $before $before [list "no violations, nothing changed"]
  exit
}

# The clock nets and the cells that drive them are held, so that repair
# changes no buffer, gate or connection of the frozen tree.
set tree_before [clock_tree]
if {![llength $tree_before]} {
  error "no clock net in $::env(ECO_DATABASE)"
}
set held [hold_clock_tree]

set cells_before [cells]
set nets_before [nets]
remove_fillers
global_route -start_incremental
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
  set before [timing_figures]
}

# repair on the parasitics of the routed input
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
release_clock_tree $held

set routed [route_changes $cells_before $nets_before $out]
foreach label {added resized moved removed} {
  set $label [dict get $routed $label]
}
set rerouted [dict get $routed rerouted]
set antennas [dict get $routed antennas]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches. The router's own checks, in the hook, add to the faults.
write_db $out/12_final.odb
write_layout
set faults {}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set channel [open $out/checks.txt w]
puts $channel "antenna violations: $antennas"
close $channel
run_hook eco_fix

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_parasitics $out/final.spef
set after [timing_figures]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/after_setup_ends.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/after_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/after_limits.txt
lappend faults {*}[violations $after] {*}[report_clock_sinks $out/clock.txt]

# the tree as built against the tree after the ECO, line by line
set tree_after [clock_tree]
set tree_changes [clock_tree_changes before $tree_before after $tree_after]
if {[llength $tree_changes]} {
  lappend faults "the clock tree changed in [llength $tree_changes] lines"
}
set spares_touched [spare_changes $changes]
if {[llength $spares_touched]} {
  lappend faults "[llength $spares_touched] spare cells changed: [join $spares_touched {, }]"
}

set channel [open $out/changes.txt w]
foreach {label names} [list added $added resized $resized moved $moved removed $removed \
  rerouted [dict keys $rerouted]] {
  foreach name [lsort $names] {
    puts $channel "$label $name"
  }
}
puts $channel [join $tree_changes \n]
close $channel
set channel [open $out/checks.txt]
set checks [split [string trim [read $channel]] \n]
close $channel
set summary [list \
  "cells added: [llength $added]" \
  "cells resized: [llength $resized]" \
  "cells moved: [llength $moved]" \
  "cells removed: [llength $removed]" \
  "nets rerouted: [dict size $rerouted]" \
  "clock tree: [expr {[llength $tree_changes] ? "changed" : "unchanged"}]" \
  {*}$checks]
write_report $before $after $summary

if {[llength $faults]} {
  error "the layout still fails after the ECO: [join $faults {; }]"
}
puts "ECO done: [join $summary {, }]"
