source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
load_stage_corners 7_placed

set_routing_layers -signal $::env(ROUTING_LAYERS)
set reports $build/reports
set block [ord::get_db_block]

# The downstream region has done its work in global placement. It is
# dropped here because the legalizer keeps every cell outside the group out
# of it, which put the clock buffers of the lane band's registers north of D1
# with leaf wires of 750 um and slews of 2.2 ns.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# macro clocks early
# The macros' read data come 5.2 to 5.6 ns after their clock at the slow
# corner and end the worst paths of the block, while their address and
# write data have several ns to spare. The macro clock pins are therefore
# given a latency ahead of the registers, which the tree builds as skew and
# then removes from the constraints. Earlier macro clocks also ease hold
# into the macros.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend macro_pins "[$inst getName]/$name"
    }
  }
}
set_clock_latency -$::env(MACRO_CLOCK_ADVANCE) [get_pins $macro_pins]

# both trees
# The hook adds the router's own options of the tree builder.
estimate_parasitics -placement
set cts_options {}
run_hook cts

# The tree builder stops on a dont_touch flop, so the spare flops are
# released for the build alone.
set spare_flops [lmap inst [instances_matching spare_g*] {
  if {![[$inst getMaster] isSequential]} continue
  set inst
}]
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$cts_options
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "spare flops on the tree: [llength $spare_flops]"
set_propagated_clock [all_clocks]

detailed_placement
check_placement
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
report_clock_sinks $reports/cts_clock.txt

save_stage 8_cts
