source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
source flow/eco_report.tcl
source flow/spare_keepout.tcl
load_stage_corners $::env(BALANCE_INPUT)
read_constraints_after_tree
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set block [ord::get_db_block]
set reports $build/reports
set out $reports/balance
file mkdir $out

# The plan names the buffers of the tree to resize and their new cells. It
# is made on sign-off's extraction of this database, at every corner.
set plan [dict create]
set channel [open $::env(BALANCE_DIR)/plan.txt]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2} {
    error "plan line is not instance and cell: $line"
  }
  dict set plan {*}$line
}
close $channel

# timing of the routed layout on its own extraction, for the repairs
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/input.spef
read_parasitics $out/input.spef

set tree_before [clock_tree]
set cells_before [cells]
set nets_before [nets]
global_route -start_incremental
set resized [dict create]
dict for {name master} $plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the plan names $name, which is not in the design"
  }
  if {[[$inst getMaster] getName] ni $::env(BALANCE_SIZES) || $master ni $::env(BALANCE_SIZES)} {
    error "the plan resizes $name from [[$inst getMaster] getName] to $master, outside the size ladder"
  }
  replace_cell $name $master
  dict set resized $name $master
}
puts "buffers resized by the plan: [dict size $resized]"

# Hold and setup missed by the moved sinks are repaired with the tree held.
set held [hold_clock_tree]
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
save_stage 11_balance

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/output.spef
read_parasitics $out/output.spef

# The tree may differ from the start in the resized buffers alone, which
# the legalizer may also move.
set faults {}
proc resized_lines {tree resized} {
  set lines {}
  foreach line $tree {
    if {[lindex $line 0] eq "cell" && [dict exists $resized [lindex $line 1]]} {
      set line [list cell [lindex $line 1] [dict get $resized [lindex $line 1]] moved]
    }
    lappend lines $line
  }
  lsort $lines
}
set after_lines {}
foreach line [clock_tree] {
  if {[lindex $line 0] eq "cell" && [dict exists $resized [lindex $line 1]]} {
    puts "resized [lindex $line 1] stands at [lrange $line 3 end]"
    set line [list cell [lindex $line 1] [lindex $line 2] moved]
  }
  lappend after_lines $line
}
set tree_changes [clock_tree_changes expected [resized_lines $tree_before $resized] after [lsort $after_lines]]
if {[llength $tree_changes]} {
  lappend faults "the clock tree changed beyond the resized buffers in [llength $tree_changes] lines"
  set channel [open $out/tree_changes.txt w]
  puts $channel [join $tree_changes \n]
  close $channel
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
foreach {side corner} {max slow min slow min fast} {
  set slack [worst_slack_at $side $corner]
  if {$slack < 0} {
    lappend faults "[expr {$side eq "max" ? "setup" : "hold"}] missed at $corner by $slack ns"
  }
}

set channel [open $reports/balance.txt w]
set plan_channel [open $::env(BALANCE_DIR)/plan.txt]
foreach line [split [read $plan_channel] \n] {
  if {[string index $line 0] eq "#"} {
    puts $channel [string range $line 2 end]
  }
}
close $plan_channel
dict for {name master} $resized {
  puts $channel "resized $name to $master"
}
foreach label {added resized moved removed} {
  puts $channel "cells $label: [llength [dict get $routed $label]]"
}
puts $channel "nets rerouted: [dict size [dict get $routed rerouted]]"
puts $channel "antenna violations: [dict get $routed antennas]"
puts $channel "router violations once the keep-outs were gone: [dict get $route_check found], left: [dict get $route_check left]"
puts $channel [format "setup WNS slow %.3f, hold WNS slow %.3f, fast %.3f" [worst_slack_at max slow] \
  [worst_slack_at min slow] [worst_slack_at min fast]]
close $channel

if {[llength $faults]} {
  error "clock balance failed: [join $faults {; }]"
}
