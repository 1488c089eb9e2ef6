source [file join [file dirname [info script]] kdf150_func.sdc]

# interface revision
# The chip's link block moves north of this block and takes a longer route
# to the trigger primitive port, and the spectrometer's segments reach the
# block later on that floorplan. Setting the maximum delay again on the same
# ports and clock replaces the base's 40%. The minimum delays, tp_ready,
# sp_ready and every other port keep the base's budgets.

# spectrometer port, south edge
set_input_delay {*}$main_outside -max [expr {0.50 * $clk_period}] $sp_inputs

# trigger primitive port, north edge, east half
set_output_delay {*}$main_outside -max [expr {0.52 * $clk_period}] $tp_outputs
