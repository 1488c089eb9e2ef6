# Kink finder block, 150 MHz speed grade (release 3.0): the specification's limits for both
# revisions (base and interface ECO), as for the second base, with the main clock at 150 MHz.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Main clock, 150 MHz in both revisions' mission modes, 25 MHz in scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func", "func_north"]
optional = true
period_ns = 6.667

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

# Register ring clock, 20 MHz and asynchronous to clk; 25 MHz in scan shift.
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "func_north"]
optional = true
period_ns = 50.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# Beam-tracker port, west edge, in both revisions.
[[timing.port]]
name = ["bt_*"]
modes = ["func", "func_north"]
optional = true
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Spectrometer port, south edge, base revision. The ECO revision states its own.
[[timing.port]]
name = ["sp_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Trigger primitive port, east edge, base revision. The ECO revision states its own.
[[timing.port]]
name = ["tp_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register ring, north edge, against ring_clk, in both revisions.
[[timing.port]]
name = ["ring_*"]
modes = ["func", "func_north"]
optional = true
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Drivers and loads at every port, as the chip top presents them.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput at one lane: one pair a cycle, 150 Mpairs/s peak, 95% of it on the workload.
[[goal]]
figure = "bench_mpairs_per_s"
min = 142.5

# Outline: 52% starting utilization of cells and macros at about 1.6:1, fixed at the
# one-lane RTL freeze: die 1,430.40 x 2,279.34 um (core 1,410.24 x 2,256.66 um).
[[goal]]
figure = "die_area_um2"
max = 3260368.0

# Power on the workload at the typical corner, clocked at 150 MHz: the block's budget of
# the second base, kept at the faster clock.
[[goal]]
figure = "power_mw"
max = 46.0
