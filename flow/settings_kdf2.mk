# second base of release 2.0, built from the rtl as it stands

# folders and rtl
export BUILD_DIR := build/kdf2
NORTH_DIR := build/kdf2_north
LAYOUT_RTL = $(RTL_FILES)

# clock tree
# The tree is built with large drivers a few levels deep, and the clk spare
# flops are joined to its leaves afterwards.
CTS_SCRIPT := flow/cts_plan.tcl
export MACRO_CLOCK_ADVANCE := 0.2
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFER_DISTANCE := 150
export CTS_CLUSTER_DIAMETER := 60
export SPARE_CLOCK_REACH := 50
export SPARE_CLOCK_BUFFER := sg13g2_buf_4
export CLOCK_ROOT_BUFFER := sg13g2_buf_8
export CLOCK_ROOT_STAGES := 6
STAGE_VARS_EXTRA_cts := CTS_BUFFERS CTS_ROOT_BUFFER CTS_BUFFER_DISTANCE CTS_CLUSTER_DIAMETER SPARE_CLOCK_REACH \
  SPARE_CLOCK_BUFFER CLOCK_ROOT_BUFFER CLOCK_ROOT_STAGES

# power recovery after routing
# The recovery is taken back whole when it ends below its setup margin, which
# it did at 0.2 and 0.3 ns and not at 0.4. Hold is repaired as after the
# tree.
export FINISH_INPUT := 11_recover
export RECOVER_POWER_PERCENT := 100
export RECOVER_SETUP_MARGIN := 0.4
export RECOVER_HOLD_MARGIN := 0.1
export RECOVER_GUARD_SLACK := 1.0
STAGE_VARS_recover := RECOVER_POWER_PERCENT RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN RECOVER_GUARD_SLACK
