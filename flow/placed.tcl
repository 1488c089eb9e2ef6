source flow/common.tcl
load_stage 6_scan

set_routing_layers -signal $::env(ROUTING_LAYERS)
run_hook placed
set reports $build/reports
file mkdir $reports

# port buffers, then slew, load and fanout, scan_en's tree among them
buffer_ports -inputs -outputs
repair_design
join_regions
detailed_placement

# timing of the logic as written, before any timing repair, in mission mode
read_mission_constraints
estimate_parasitics -placement
report_wns > $reports/design_wns.txt
report_tns > $reports/design_tns.txt
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  > $reports/design_paths.txt

# setup repair
free_test_inputs
repair_timing -setup
join_regions
detailed_placement
check_placement
global_connect

save_stage 7_placed
write_def $build/placed.def
write_verilog $build/placed.v

read_mission_constraints
estimate_parasitics -placement
report_wns > $reports/placed_wns.txt
report_tns > $reports/placed_tns.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  -format full_clock > $reports/placed_setup.txt
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  > $reports/placed_paths.txt
report_checks -path_delay max -endpoint_path_count 1 -group_path_count 200 -format end \
  > $reports/placed_endpoints.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt
report_design_area > $reports/placed_area.txt
