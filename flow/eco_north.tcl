source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
source flow/eco_report.tcl
set out $::env(NORTH_DIR)
file mkdir $out

read_corner_libraries
read_db $::env(NORTH_DATABASE)
read_constraints_after_tree
read_wire_rc {slow fast}
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set block [ord::get_db_block]
set fill $::env(FILL_CELLS)

proc port_slack {side corner direction ports} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner $direction $ports -group_path_count 1 \
      -format end -digits 3
  }
  set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+ \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    error "no $side paths $direction the ports at the $corner corner"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 0}]]
}

# port groups of the revision, each with the side of its register
set port_groups [list \
  "tp_valid, tp_data" -to [get_ports {tp_valid tp_data[*]}] \
  "tp_ready" -from [get_ports tp_ready] \
  "sp_valid, sp_last, sp_data" -from [get_ports {sp_valid sp_last sp_data[*]}] \
  "sp_ready" -to [get_ports sp_ready]]

proc timing_figures {} {
  set figures [dict create \
    "setup WNS, slow (ns)" [format %.3f [worst_slack_at max slow]] \
    "setup WNS, fast (ns)" [format %.3f [worst_slack_at max fast]] \
    "setup TNS (ns)" [report_value report_tns] \
    "hold WNS, slow (ns)" [format %.3f [worst_slack_at min slow]] \
    "hold WNS, fast (ns)" [format %.3f [worst_slack_at min fast]] \
    "hold TNS (ns)" [report_value {report_tns -min}] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count]]
  foreach {group direction ports} $::port_groups {
    foreach {label side corner} {setup max slow setup max fast hold min slow hold min fast} {
      dict set figures "$group $label, $corner" [port_slack $side $corner $direction $ports]
    }
  }
  return $figures
}

# every instance, fill included
proc instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc pin_shapes {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found [$bterm getName] $shapes
  }
  return $found
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set shapes {}
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax]]
    }
  }
  return $shapes
}

proc wires {} {
  set found {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set found [$net getName] [wire_shapes $net]
    }
  }
  return $found
}

# names whose value differs between two dicts, or that only one holds
proc changed_keys {before after} {
  set changed {}
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      lappend changed $name
    }
  }
  dict for {name value} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  lsort -unique $changed
}

# Routes what lost its wires, checks the layout, writes it and times it on
# its own extraction. The database and the DEF are written before
# extraction, which drops the router's patches.
proc route_and_time {} {
  global_route -end_incremental -congestion_report_file $::out/congestion.rpt
  detailed_route -output_drc $::out/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER)

  set ::faults {}
  set antennas [check_antennas -report_file $::out/antennas.txt]
  if {$antennas > 0} {
    lappend ::faults "$antennas antenna violations"
  }
  write_db $::out/12_final.odb
  write_def $::out/final.def
  write_verilog -remove_cells $::fill $::out/final.v
  set channel [open $::out/checks.txt w]
  puts $channel "antenna violations: $antennas"
  close $channel
  run_hook eco_fix

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out/final.spef
  read_parasitics $::out/final.spef
  timing_figures
}

# the base layout with the revision's budgets
read_parasitics $::env(NORTH_SPEF)
set before [timing_figures]

set tree_before [clock_tree]
if {![llength $tree_before]} {
  error "no clock net in $::env(NORTH_DATABASE)"
}
set instances_before [instances]
set pins_before [pin_shapes]
set wires_before [wires]

# pins of the trigger primitive port
# They go west to east on every second Metal2 track of the north edge, the
# last one on the first track past the 20 um that the base keeps clear of
# each corner. Each pin keeps the size of the base's north pins.
set names [list tp_valid tp_ready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend names "tp_data\[$bit\]"
}
set die [$block getDieArea]
set pitch 0.96
set last [expr {[microns [$die xMax]] - 20.16}]
set first [expr {$last - $pitch * ([llength $names] - 1)}]
set north_pin [lindex [dict get $pins_before ring_in_valid] 0]
set pin_size [list [microns [expr {[lindex $north_pin 3] - [lindex $north_pin 1]}]] \
  [microns [expr {[lindex $north_pin 4] - [lindex $north_pin 2]}]]]

global_route -start_incremental
set x $first
foreach name $names {
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x [microns [$die yMax]]] \
    -pin_size $pin_size -force_to_die_boundary
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set x [expr {$x + $pitch}]
}
set after [route_and_time]

# A miss is repaired on the revision's own extraction, with the clock tree
# held, and only the cells that repair changed are legalized. Fill is taken
# out only around such a cell, so that every other fill cell keeps its
# place.
set repaired 0
if {[llength [violations $after]]} {
  set repaired 1
  set held [hold_clock_tree]
  set instances_routed [instances]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
  release_clock_tree $held

  # Fill that repair moved to make room goes, and is placed again below.
  set changed {}
  foreach name [changed_keys $instances_routed [instances]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] in $fill} {
      odb::dbInst_destroy $inst
    } else {
      lappend changed $name
    }
  }

  # Fill goes within 10 um of each changed cell, in its row and the rows
  # beside it, because a resized cell beside real cells needs room that its
  # own row may not have.
  set reach [dbu 10]
  set fill_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill} {
      dict lappend fill_rows [[$inst getBBox] yMin] $inst
    }
  }
  foreach name $changed {
    set box [[$block findInst $name] getBBox]
    set height [$box getDY]
    dict for {row cells} $fill_rows {
      if {$row < [$box yMin] - $height || $row >= [$box yMax] + $height} {
        continue
      }
      set kept {}
      foreach inst $cells {
        set other [$inst getBBox]
        if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach} {
          odb::dbInst_destroy $inst
        } else {
          lappend kept $inst
        }
      }
      dict set fill_rows $row $kept
    }
  }
  join_regions
  set locked [lock_cells_except $changed]
  detailed_placement
  unlock_cells $locked
  filler_placement $fill
  global_connect
  check_placement

  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set after [route_and_time]
}
lappend faults {*}[violations $after] {*}[report_clock_sinks $out/clock.txt]

# pins against the table, and every other pin against the base
set x $first
foreach name $names {
  set shapes [dict get [pin_shapes] $name]
  lassign [lindex $shapes 0] layer x_min y_min x_max y_max
  if {[llength $shapes] != 1 || $layer ne $::env(PIN_LAYER_VERTICAL) || $y_max != [$die yMax] \
    || abs([microns [expr {($x_min + $x_max) / 2.0}]] - $x) > 0.005} {
    lappend faults "pin $name is not at x $x on the north edge: $shapes"
  }
  set x [expr {$x + $pitch}]
}
foreach name [changed_keys $pins_before [pin_shapes]] {
  if {$name ni $names} {
    lappend faults "pin $name moved"
  }
}

# the tree as the base built it against the tree now, line by line
set tree_after [clock_tree]
set tree_changes [clock_tree_changes base $tree_before revision $tree_after]
if {[llength $tree_changes]} {
  lappend faults "the clock tree changed in [llength $tree_changes] lines"
}

# instances and wires against the base, fill included
set instances_after [instances]
set counts [cell_changes $instances_before $instances_after]
set spares_touched [spare_changes $counts]
if {[llength $spares_touched]} {
  lappend faults "[llength $spares_touched] spare cells changed: [join $spares_touched {, }]"
}
set fill_changes 0
dict for {label list} $counts {
  foreach name $list {
    set cell [expr {[dict exists $instances_after $name] ? [dict get $instances_after $name] \
      : [dict get $instances_before $name]}]
    if {[lindex $cell 0] in $fill} {
      incr fill_changes
    }
  }
}
set changes [expr {[llength [dict get $counts added]] + [llength [dict get $counts resized]] \
  + [llength [dict get $counts moved]]}]
if {$changes > $::env(NORTH_MAX_CHANGES)} {
  lappend faults "$changes instances added, resized or moved, over $::env(NORTH_MAX_CHANGES)"
}

# Without a repair round the revision changes wires alone, and sign-off
# holds its netlist and placement to the base's. A cell that the router adds
# by itself, such as a diode, fails here first.
set instance_changes [expr {$changes + [llength [dict get $counts removed]]}]
if {!$repaired && $instance_changes} {
  lappend faults "$instance_changes instances changed although timing needed no repair"
}
set rerouted [changed_keys $wires_before [wires]]
set clock_rerouted {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_rerouted $name
  }
}
set lengths [lsort -real [lmap name $names {microns [[[$block findNet $name] getWire] getLength]}]]

set channel [open $out/changes.txt w]
dict for {label list} $counts {
  foreach name [lsort $list] {
    puts $channel "$label $name"
  }
}
foreach name $rerouted {
  puts $channel "rerouted $name"
}
puts $channel [join $tree_changes \n]
close $channel
report_checks -path_delay max -scenes slow -to [get_ports {tp_valid tp_data[*]}] \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 > $out/tp_setup_slow.txt
report_checks -path_delay min -scenes fast -to [get_ports {tp_valid tp_data[*]}] \
  -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 > $out/tp_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

set channel [open $out/checks.txt]
set checks [split [string trim [read $channel]] \n]
close $channel
set channel [open $out/eco_north.txt w]
puts $channel [format "%-44s %10s %10s" figure base revision]
dict for {name value} $before {
  puts $channel [format "%-44s %10s %10s" $name $value [dict get $after $name]]
}
puts $channel ""
foreach line [list \
  "repair round: [expr {$repaired ? "run" : "not needed"}]" \
  "cells added: [llength [dict get $counts added]]" \
  "cells resized: [llength [dict get $counts resized]]" \
  "cells moved: [llength [dict get $counts moved]]" \
  "cells removed: [llength [dict get $counts removed]]" \
  "fill cells among them: $fill_changes" \
  "added, resized and moved: $changes of at most $::env(NORTH_MAX_CHANGES)" \
  "nets rerouted: [llength $rerouted]" \
  [string trim "clock nets rerouted: [llength $clock_rerouted] [join $clock_rerouted { }]"] \
  [format "port nets moved: %d, %.1f to %.1f um, median %.1f um" [llength $lengths] [lindex $lengths 0] \
    [lindex $lengths end] [lindex $lengths [expr {[llength $lengths] / 2}]]] \
  "clock tree: [expr {[llength $tree_changes] ? "changed" : "unchanged"}]" \
  {*}$checks] {
  puts $channel $line
}
foreach fault $faults {
  puts $channel "FAIL $fault"
}
close $channel

if {[llength $faults]} {
  error "the interface revision fails: [join $faults {; }]"
}
puts "interface revision done: $changes instances changed, [llength $rerouted] nets rerouted"
