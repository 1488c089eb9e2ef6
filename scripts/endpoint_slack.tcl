# worst setup path to every endpoint below a slack bound, one line each

foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(ENDPOINT_DATABASE)]} {
  read_db $::env(ENDPOINT_DATABASE)
} else {
  read_verilog $::env(ENDPOINT_NETLIST)
  link_design $::env(TOP)
}

# sign-off's parasitics name hierarchy with its own divider
if {[info exists ::env(ENDPOINT_SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ENDPOINT_SPEF)] 1]
  read_spef $::env(ENDPOINT_SPEF)
  sta::set_path_divider /
}

set ::clock_tree_built [info exists ::env(ENDPOINT_SPEF)]
read_sdc $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set limit $::env(ENDPOINT_LIMIT)
set out [open $::env(ENDPOINT_OUT) w]
puts $out "endpoint\tstartpoint\tstart_cell\tslack_ns\tstart_clock\tend_clock"
set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set start_cell ""
  if {[get_property $start_pin is_port] == 0} {
    set start_cell [get_property [get_cells -of_objects $start_pin] ref_name]
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [join [list [get_full_name [get_property $path endpoint]] [get_full_name $start_pin] $start_cell \
    [format %.4f [get_property $path slack]] \
    [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]] "\t"]
}
close $out
puts "[llength $paths] endpoints below $limit ns"
