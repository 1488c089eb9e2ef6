source flow/common.tcl
load_stage 6_spares

set_routing_layers -signal $::env(ROUTING_LAYERS)
run_hook placed
set block [ord::get_db_block]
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

# The chip top routes to the block from an abstract without antenna data, so
# every input port gets a diode at its first load: the port buffer, or for
# the clock the pin itself, where the root of the tree will stand.
set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE)]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    lassign [[lindex $loads 0] getInst] load
    lassign [$load getLocation] x y
  } else {
    lassign [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] box
    set x [$box xMin]
    set y [$box yMin]
  }
  # brackets in a new name would read as a bus index
  set name port_diode_[string map {[ _ ] _} [$bterm getName]]
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $::env(PORT_DIODE_PIN)] connect $net
  incr diodes
}
puts "port diodes: $diodes"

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
