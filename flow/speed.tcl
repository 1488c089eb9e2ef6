# Timing repair at the speed grade's period on release 2.2's routed layout,
# with the clock tree, the spare cells and every other cell held, so that
# the tree and the spare plan stay those of release 2.2.
source flow/common.tcl
source flow/corners.tcl
source flow/eco_report.tcl
source flow/spare_keepout.tcl
load_stage_corners 11_start
read_constraints_after_tree
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set block [ord::get_db_block]
set reports $build/reports
set out $reports/speed
file mkdir $out

proc speed_figures {} {
  dict create \
    "setup WNS, slow (ns)" [format %.3f [worst_slack_at max slow]] \
    "setup TNS (ns)" [report_value report_tns] \
    "hold WNS, slow (ns)" [format %.3f [worst_slack_at min slow]] \
    "hold WNS, fast (ns)" [format %.3f [worst_slack_at min fast]] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count]
}

# timing of release 2.2's layout at the new period, on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/input.spef
read_parasitics $out/input.spef
set before [speed_figures]
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/setup_before.txt

# setup to its margin on this extraction, hold as after the tree
set tree_before [clock_tree]
set held [hold_clock_tree]
set cells_before [cells]
set nets_before [nets]
global_route -start_incremental

repair_timing -setup -setup_margin $::env(SPEED_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(SPEED_HOLD_MARGIN) -hold_missed_only
release_clock_tree $held

# A planted fault of the stage's own checks edits the database here, in a
# scratch copy of the stage (make speed-bad).
if {[info exists ::env(STAGE_FAULT)]} {
  source $::env(STAGE_FAULT)
}

set keepouts [spare_keepouts_free]
set routed [route_changes $cells_before $nets_before $out]
remove_keepouts $keepouts
set route_check [route_check_clean $out]
if {[dict get $route_check cured]} {
  dict set routed antennas [check_antennas -report_file $out/antennas_check.txt]
}
global_connect
save_stage 11_speed

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/output.spef
read_parasitics $out/output.spef
set after [speed_figures]
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/setup_after.txt

set faults [violations $after]
set tree_changes [clock_tree_changes before $tree_before after [clock_tree]]
if {[llength $tree_changes]} {
  lappend faults "the clock tree changed in [llength $tree_changes] lines"
}
set spares_touched [spare_changes $routed]
if {[llength $spares_touched]} {
  lappend faults "[llength $spares_touched] spare cells changed"
}
if {[dict get $routed antennas] > 0} {
  lappend faults "[dict get $routed antennas] antenna violations"
}
if {[dict get $route_check left] > 0} {
  lappend faults "[dict get $route_check left] router violations left"
}

set channel [open $reports/speed.txt w]
puts $channel [format "%-26s %10s %10s" figure before after]
dict for {name value} $before {
  puts $channel [format "%-26s %10s %10s" $name $value [dict get $after $name]]
}
puts $channel ""
foreach label {added resized moved removed} {
  puts $channel "cells $label: [llength [dict get $routed $label]]"
}
puts $channel "nets rerouted: [dict size [dict get $routed rerouted]]"
puts $channel "clock tree: [expr {[llength $tree_changes] ? "changed" : "unchanged"}]"
puts $channel "antenna violations: [dict get $routed antennas]"
puts $channel "router violations once the keep-outs were gone: [dict get $route_check found], left: [dict get $route_check left]"
close $channel

set channel [open $out/changes.txt w]
set cells_after [cells]
foreach label {added resized moved removed} {
  foreach name [lsort [dict get $routed $label]] {
    set cell [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : [dict get $cells_before $name]}]
    puts $channel "$label $name [lindex $cell 0]"
  }
}
close $channel

if {[llength $faults]} {
  error "speed repair failed: [join $faults {; }]"
}
