# The trigger primitive outputs get 82% of the period outside, about
# 0.08 ns more than the revision's layout can meet, so that the stage must
# run its repair round.
source [file join [file dirname [info script]] .. .. constraints kdf_func_north.sdc]
set_output_delay {*}$main_outside -max [expr {0.82 * $clk_period}] $tp_outputs
