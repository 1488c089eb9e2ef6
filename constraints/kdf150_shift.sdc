set clk_period 40.0
set ring_period 40.0

# main clock, at the tester's shift rate
create_clock -name clk -period $clk_period [get_ports clk]

# register ring clock, at the same rate and still asynchronous to clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan shift
# Every flop takes its scan input, every clock gate is open and every reset
# comes straight from its pin while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] kdf150_common.sdc]

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# functional ports
# Their flops shift with the chains, so each port gets the chains' share of
# its own clock.
set shift_share 0.20
set main_inputs [get_ports {bt_valid bt_last bt_data[*] sp_valid sp_last sp_data[*] tp_ready}]
set main_outputs [get_ports {bt_ready sp_ready tp_valid tp_data[*]}]
set_input_delay {*}$main_outside -max [expr {$shift_share * $clk_period}] $main_inputs
set_input_delay {*}$main_outside -min 0.0 $main_inputs
set_output_delay {*}$main_outside -max [expr {$shift_share * $clk_period}] $main_outputs
set_output_delay {*}$main_outside -min 0.0 $main_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {$shift_share * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$shift_share * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains
source [file join [file dirname [info script]] kdf_scan_ports.sdc]
