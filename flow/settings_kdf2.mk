# second base of release 2.0, built from the rtl as it stands

# folders and rtl
export BUILD_DIR := build/kdf2
NORTH_DIR := build/kdf2_north
LAYOUT_RTL = $(RTL_FILES)

# pins as release 1.2 placed them
PINS_SCRIPT := flow/pins_fixed.tcl
export PIN_LIST := flow/pins_release_1_2.txt

# clock tree
# The tree is built with large drivers a few levels deep, and the clk spare
# flops are joined to its leaves afterwards.
CTS_SCRIPT := flow/cts_plan.tcl
export MACRO_CLOCK_ADVANCE := 0.2
export CTS_OPTIONS :=
export CTS_MAX_SKEW := 0.6
export GATES_BESIDE_REGISTERS := ring_clk
export SPARE_CLOCK_REACH := 50
export SPARE_CLOCK_BUFFER := sg13g2_buf_4
export CLOCK_ROOT_BUFFER := sg13g2_buf_8
export CLOCK_ROOT_STAGES := 2
STAGE_VARS_EXTRA_cts := GATES_BESIDE_REGISTERS CTS_MAX_SKEW CTS_OPTIONS SPARE_CLOCK_REACH \
  SPARE_CLOCK_BUFFER CLOCK_ROOT_BUFFER CLOCK_ROOT_STAGES

# The listed registers stay where the spare plan found them while the repairs
# after the tree legalize (u_ring.ring_out_valid moved 13.4 um there and ended
# 103 um from its group).
export SPARE_HOLD_TARGETS := 1
STAGE_VARS_EXTRA_cts_repair := SPARE_HOLD_TARGETS SPARE_TARGETS

# global route
# The lane's constant products read up to 0.9 ns worse on the global routes
# than on the extracted detailed routes (R67: -0.42 ns in the first repair
# round, +0.53 ns after routing), so detailed routing starts from a global
# route that misses setup by less than 0.4 ns.
export ROUTE_MIN_SETUP_SLACK := -0.4

# Metal2 is kept 0.4 um off the unused spare outputs while the detailed router
# runs, Metal2 spacing and half a Via1 pad, so that a change can reach them.
# The stages that route again after it (recovery, balance) keep it off each
# output that no routed Metal2 reaches yet.
export SPARE_OUTPUT_KEEPOUT := 0.4
STAGE_VARS_EXTRA_route_detail := SPARE_OUTPUT_KEEPOUT

# The global router takes 85% of Metal2 and Metal3 away over each spare group
# and 2 um round it, which in release 1.2 and the first trials of this base
# left spare pins of a crowded group (g13) out of the router's reach.
export SPARE_ROUTE_ADJUST := 0.85
export SPARE_ROUTE_MARGIN := 2
STAGE_VARS_EXTRA_route_global := SPARE_ROUTE_ADJUST SPARE_ROUTE_MARGIN

# power recovery after routing
# The recovery is taken back whole when it ends below its setup margin, which
# it did at 0.2 and 0.3 ns and not at 0.4. Hold is repaired as after the
# tree.
export RECOVER_POWER_PERCENT := 100
export RECOVER_SETUP_MARGIN := 0.4
export RECOVER_HOLD_MARGIN := 0.1
export RECOVER_GUARD_SLACK := 1.0
STAGE_VARS_recover := RECOVER_POWER_PERCENT RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN RECOVER_GUARD_SLACK \
  SPARE_OUTPUT_KEEPOUT

# ring_clk balance after the recovery: release 1.2's ring_clk skew is
# 0.066, 0.046 and 0.030 ns at slow, typical and fast, and the routed second
# base read 0.073 ns at slow on sign-off's parasitics (R74), its earliest
# sinks on ungated leaves. The plan is made on sign-off's extraction at all
# three corners, because a balance on the router's own extraction read
# 0.018 ns at fast where sign-off's read 0.040 ns. Its goals keep 8, 6 and
# 5 ps of margin.
export BALANCE_INPUT := 11_recover
export BALANCE_CLOCK := ring_clk
export BALANCE_GATE_CELL := sg13g2_slgcp_1
export BALANCE_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export BALANCE_MAX_SKEW_SLOW := 0.058
export BALANCE_MAX_SKEW_TYP := 0.040
export BALANCE_MAX_SKEW_FAST := 0.025
export BALANCE_MAX_ROUNDS := 12
STAGE_VARS_balance := BALANCE_INPUT BALANCE_CLOCK BALANCE_GATE_CELL BALANCE_SIZES BALANCE_MAX_SKEW_SLOW \
  BALANCE_MAX_SKEW_TYP BALANCE_MAX_SKEW_FAST BALANCE_MAX_ROUNDS RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN \
  SPARE_OUTPUT_KEEPOUT

# spare access after the balance
# Group g13's logic spares are laid out again in the free sites of row
# 665.28 um at the top left corner of u_ingest_sp.u_half1_pos, between
# x 345 and 386 um: the group stood spread over 29 by 30 um among 46 other
# cells there, and 16 of its pins were reached only on Metal4 (release 2.1,
# R89). Its center moves 10.7 um, and the farthest register that it alone
# serves is 91.4 um from it against the 100 um reach. The finish takes the
# stage's database.
export SPARE_ACCESS_INPUT := 11_balance
export FINISH_INPUT := 11_spare_access
export SPARE_ACCESS_MOVES := 13:345:664:386:673
STAGE_VARS_spare_access := SPARE_ACCESS_INPUT SPARE_ACCESS_MOVES SPARE_OUTPUT_KEEPOUT ANTENNA_DIODE \
  ANTENNA_MARGIN

# clock targets on sign-off's parasitics and libraries over every sink: a
# quarter of the skew limit kept as margin, the latest sink at 2.8 ns, the
# mean clk insertion within 0.1 ns of release 1.2's (R64) and the ring
# clock's skew no worse than release 1.2's
export CLOCK_MAX_SKEW := 0.45
export CLOCK_MAX_INSERTION := 2.8
CLOCK_MEAN_REFERENCE_slow := 2.552
CLOCK_MEAN_REFERENCE_fast := 1.110
CLOCK_MEAN_TOLERANCE := 0.1
CLOCK_RING_MAX_SKEW_slow := 0.066
CLOCK_RING_MAX_SKEW_typ := 0.046
CLOCK_RING_MAX_SKEW_fast := 0.030

# hand-off views
REVISIONS := base2 north2
VIEW_CHECKED := base2
CLOCK_SIGNOFF_REVISION ?= base2
