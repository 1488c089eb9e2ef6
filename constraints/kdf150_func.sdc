set clk_period 6.667
set ring_period 50.0

# main clock
create_clock -name clk -period $clk_period [get_ports clk]

# register ring clock, asynchronous to clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# mission mode
# Scan shift and the reset bypass are held off in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] kdf150_common.sdc]

source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# beam-tracker port, west edge
set bt_inputs [get_ports {bt_valid bt_last bt_data[*]}]
set_input_delay {*}$main_outside -max [expr {0.45 * $clk_period}] $bt_inputs
set_input_delay {*}$main_outside -min 0.0 $bt_inputs
set_output_delay {*}$main_outside -max [expr {0.45 * $clk_period}] [get_ports bt_ready]
set_output_delay {*}$main_outside -min 0.0 [get_ports bt_ready]

# spectrometer port, south edge
set sp_inputs [get_ports {sp_valid sp_last sp_data[*]}]
set_input_delay {*}$main_outside -max [expr {0.40 * $clk_period}] $sp_inputs
set_input_delay {*}$main_outside -min 0.0 $sp_inputs
set_output_delay {*}$main_outside -max [expr {0.40 * $clk_period}] [get_ports sp_ready]
set_output_delay {*}$main_outside -min 0.0 [get_ports sp_ready]

# trigger primitive port, east edge
set tp_outputs [get_ports {tp_valid tp_data[*]}]
set_input_delay {*}$main_outside -max [expr {0.40 * $clk_period}] [get_ports tp_ready]
set_input_delay {*}$main_outside -min 0.0 [get_ports tp_ready]
set_output_delay {*}$main_outside -max [expr {0.40 * $clk_period}] $tp_outputs
set_output_delay {*}$main_outside -min 0.0 $tp_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max [expr {0.45 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.45 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains
# Chains hold the flops of one clock each. In mission mode the chain ports
# only see a functional flop at each end, so they get the shift share.
source [file join [file dirname [info script]] kdf_scan_ports.sdc]
