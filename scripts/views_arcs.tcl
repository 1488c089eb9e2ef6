foreach lib $::env(ARCS_LIBS) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(ARCS_NETLIST)
link_design $::env(TOP)

# Sign-off reads its parasitics again once the constraints have asked for
# arrivals, because the timer keeps the nets that it reduced before.
read_spef $::env(ARCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ARCS_SPEF)

set out $::env(ARCS_OUT)
file mkdir $out

# drivers without parasitics, with the pins of their nets
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set lines [split [read $channel] \n]
close $channel
set channel [open $out/unannotated.txt w]
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  puts $channel "$name [llength [get_pins -of_objects $net]] [llength [get_ports -quiet -of_objects $net]]"
}
close $channel

# worst path of each port group, late and early
set groups {
  bt_inputs -from {bt_valid bt_last bt_data[*]}
  sp_inputs -from {sp_valid sp_last sp_data[*]}
  tp_ready -from {tp_ready}
  ring_inputs -from {ring_in_valid ring_in_data[*]}
  tp_outputs -to {tp_valid tp_data[*]}
  ready_outputs -to {bt_ready sp_ready}
  ring_outputs -to {ring_out_valid ring_out_data[*]}
}
set channel [open $out/loads.txt w]
foreach {group way ports} $groups {
  foreach port [get_ports $ports] {
    puts $channel "[get_full_name $port] [sta::port_ext_pin_cap $port max]"
  }
  foreach side {max min} {
    report_checks -path_delay $side $way [get_ports $ports] -format full_clock_expanded \
      -fields {slew} -digits 6 > $out/${group}_$side.rpt
  }
}
close $channel
