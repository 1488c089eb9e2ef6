source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
load_stage_corners 9_cts_repair
read_constraints_after_tree

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Spare groups are kept clear: the global router takes less of Metal2 and
# Metal3 over each group, so that a later metal-only change finds tracks to
# the spare pins with all other wires held.
if {$::env(SPARE_ROUTE_ADJUST) > 0} {
  set spare_boxes [dict create]
  foreach inst [instances_matching spare_g*] {
    regexp {spare_g([0-9]+)_} [$inst getName] -> group
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set spare_boxes $group $corners
  }
  set margin $::env(SPARE_ROUTE_MARGIN)
  dict for {group corners} $spare_boxes {
    lassign [lmap value $corners {microns $value}] x0 y0 x1 y1
    set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach layer {Metal2 Metal3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(SPARE_ROUTE_ADJUST)
    }
  }
  puts "spare groups with less routing capacity: [dict size $spare_boxes]"
}
run_hook route_global
set reports $build/reports

# Without -allow_congestion the router stops on overflow, so a congested
# placement never reaches detailed routing.
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $reports/route_design_timing.txt

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

# A buffer that repair adds is judged on a straight estimate of its new net
# until that net is routed, which misses the detour round a macro row, so
# repair runs again on the new routes while they break a limit.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "electrical violations on the global routes, round $round: $limits"
  if {!$limits} {
    break
  }
  global_route -start_incremental
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
}

# diodes where the routes break the antenna rules
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
global_connect

estimate_parasitics -global_routing
report_stage_timing $reports/route_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end > $reports/route_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/route_setup_ends.txt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/route_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_clock_sinks $reports/route_clock.txt

# detailed routing starts only from a global route that nearly meets setup
set slack [worst_slack_at max slow]
if {$slack < $::env(ROUTE_MIN_SETUP_SLACK)} {
  error [format "setup slack of %.3f ns on the global routes is under %s ns, so the design is not routed in detail" \
    $slack $::env(ROUTE_MIN_SETUP_SLACK)]
}

save_stage 10_route_global
