# The stitching puts every ring_clk flop on the last chain and the clk
# flops on the others, so each chain port has exactly one clock.
set scan_share 0.20
set ring_chain 15

set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend main_scan_in "scan_in\[$chain\]"
  lappend main_scan_out "scan_out\[$chain\]"
}
set main_scan_in [get_ports $main_scan_in]
set main_scan_out [get_ports $main_scan_out]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]

set main_scan_delay [expr {$scan_share * $clk_period}]
set_input_delay {*}$main_outside -max $main_scan_delay $main_scan_in
set_input_delay {*}$main_outside -min 0.0 $main_scan_in
set_output_delay {*}$main_outside -max $main_scan_delay $main_scan_out
set_output_delay {*}$main_outside -min 0.0 $main_scan_out

set ring_scan_delay [expr {$scan_share * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_in
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_out
