# uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads of the chip top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# data transitions
# Every net is held to 1.0 ns, which binds the data nets alone, since clock
# nets stay far below it. The slow tables step from 1.263 ns straight to
# 2.507 ns, so a longer slew is read from one coarse interval, and 1.0 ns
# leaves 20% to that point and is about a seventh of the main period.
set_max_transition 1.0 [current_design]

# The bounds of the reset pins and crossings are one mission-mode main
# period, in scan shift too, where the clocks run slower.
set mission_period 6.667

# asynchronous resets
# Both reset pins are asserted at any time and released into their own
# two-flop synchronizer (and, under test_mode, straight to the flops), so they
# have no clock. Each keeps a bound of one main period with no hold check.
set reset_bound $mission_period
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Synthesis keeps every module, so a name there has a / at each level,
# while the layout and sign-off read the flat netlist, where dots stand.
proc named {kind name} {
  set found [get_$kind -quiet $name]
  if {[llength $found]} {
    return $found
  }
  get_$kind [string map {. /} $name]
}

# Each handshake bit enters the first stage (meta) of a two-flop
# synchronizer of the other clock. The bound of one main period, the faster
# of the two, keeps each bit's wire short against that synchronizer, and the
# hold check is meaningless between asynchronous clocks.
set crossing_bound $mission_period
set sync_inputs [named pins u_cfg_cdc.u_*_sync.meta*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The ring-side holding set is frozen from the apply request to its
# acknowledge, and the main side copies it into the staging set only after
# the request has passed its synchronizer, so its paths need only the same
# bound as the handshake bits.
set holding_set [named cells u_cfg_cdc.holding*]
set_max_delay $crossing_bound -ignore_clock_latency -from $holding_set -to [get_clocks clk]
set_false_path -hold -from $holding_set -to [get_clocks clk]

# The main-side status set is loaded before the snapshot acknowledge rises
# and is read by the ring registers only after that acknowledge has passed
# its synchronizer.
set status_set [named cells u_cfg_cdc.status_hold*]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_set -to [get_clocks ring_clk]
set_false_path -hold -from $status_set -to [get_clocks ring_clk]

# A main reset also clears the ring side of the handshake through a reset
# synchronizer of its own (u_cfg_cdc.u_main_rst_sync), so the main reset
# synchronizer's output reaches ring_clk flops only at that synchronizer's
# clears, asserted at any time and released two ring cycles later.
set main_reset [named cells u_rst_sync_main.released*]
set_max_delay $crossing_bound -ignore_clock_latency -from $main_reset -to [get_clocks ring_clk]
set_false_path -hold -from $main_reset -to [get_clocks ring_clk]
