source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
load_stage_corners 8_cts

set_routing_layers -signal $::env(ROUTING_LAYERS)
run_hook cts_repair
set reports $build/reports

read_constraints_after_tree
estimate_parasitics -placement
report_stage_timing $reports/cts_design_timing.txt

# The registers that the spare plan reaches (SPARE_TARGETS) are held where
# the plan found them while the repairs legalize, so that none drifts out of
# its group's reach; the repairs may still resize them.
set held_registers {}
if {[info exists ::env(SPARE_HOLD_TARGETS)] && $::env(SPARE_HOLD_TARGETS)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach pattern $::env(SPARE_TARGETS) {
      if {[string match $pattern [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
        break
      }
    }
  }
  puts "listed registers held in place: [llength $held_registers]"
}

# slew, load and fanout of the nets that the tree moved
repair_design
detailed_placement

# Setup first, then hold at both corners. Hold into the macros is longest at
# the slow corner, and the margin covers what the router adds to it.
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
global_connect

save_stage 9_cts_repair

estimate_parasitics -placement
report_stage_timing $reports/cts_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end > $reports/cts_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/cts_setup_ends.txt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/cts_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_clock_sinks $reports/cts_repair_clock.txt
