source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
source flow/eco_report.tcl
source flow/spare_keepout.tcl
load_stage_corners 11_route_detail
read_constraints_after_tree
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set block [ord::get_db_block]
set reports $build/reports
set out $reports/recover
file mkdir $out

proc figures {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $::env(FILL_CELLS)} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  dict create \
    "setup WNS, slow (ns)" [format %.3f [worst_slack_at max slow]] \
    "setup TNS (ns)" [report_value report_tns] \
    "hold WNS, slow (ns)" [format %.3f [worst_slack_at min slow]] \
    "hold WNS, fast (ns)" [format %.3f [worst_slack_at min fast]] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count] \
    "cell area (um2)" [format %.0f [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]]
}

# timing of the routed layout on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/input.spef
read_parasitics $out/input.spef
set before [figures]

# Cells on paths with slack are made smaller. The tree is held, spare cells
# are dont_touch, and repair then takes back any end that the smaller cells
# broke, with the margins of the tree's repair.
set tree_before [clock_tree]
set held [hold_clock_tree]
set cells_before [cells]
set nets_before [nets]
global_route -start_incremental

# The recovery is taken back whole when it costs any slack, so the cells of
# the paths near the worst are held out of it.
set guarded {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(RECOVER_GUARD_SLACK)] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      dict set guarded [$inst getName] $inst
    }
  }
}
puts "cells held out of the recovery on paths with less than $::env(RECOVER_GUARD_SLACK) ns: [dict size $guarded]"
repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(RECOVER_SETUP_MARGIN)
dict for {name inst} $guarded {
  $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin $::env(RECOVER_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(RECOVER_HOLD_MARGIN) -hold_missed_only
release_clock_tree $held

# A planted fault of the stage's own checks edits the database here, in a
# scratch copy of the stage (make recover-bad, balance-bad).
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
save_stage 11_recover

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/output.spef
read_parasitics $out/output.spef
set after [figures]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/setup_ends.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/hold_$corner.txt
}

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

set channel [open $reports/recover.txt w]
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

set cells_after [cells]
set channel [open $out/changes.txt w]
foreach label {added resized moved removed} {
  foreach name [lsort [dict get $routed $label]] {
    set cell [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : [dict get $cells_before $name]}]
    set start [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "-"}]
    puts $channel "$label $name $start [lindex $cell 0]"
  }
}
close $channel

if {[llength $faults]} {
  error "power recovery failed: [join $faults {; }]"
}
