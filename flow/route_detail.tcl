source flow/common.tcl
source flow/corners.tcl
source flow/spare_keepout.tcl
load_stage_corners 10_route_global
read_constraints_after_tree

set_routing_layers -signal $::env(ROUTING_LAYERS)
run_hook route_detail
set reports $build/reports

# Signals stay on Metal5 and below, because TopMetal1 carries the grid and
# TopMetal2 belongs to the chip.
set keepouts [spare_keepouts]
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER)

# a round of diodes and routing for antennas that the router left
set antennas [check_antennas -report_file $reports/route_antennas.txt]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER)
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
}
puts "antenna violations: $antennas"
remove_keepouts $keepouts

save_stage 11_route_detail
