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
export CTS_MAX_SKEW := 0.3
export SPARE_CLOCK_REACH := 50
export SPARE_CLOCK_BUFFER := sg13g2_buf_4
export CLOCK_ROOT_BUFFER := sg13g2_buf_8
export CLOCK_ROOT_STAGES := 2
STAGE_VARS_EXTRA_cts := CTS_MAX_SKEW CTS_OPTIONS SPARE_CLOCK_REACH \
  SPARE_CLOCK_BUFFER CLOCK_ROOT_BUFFER CLOCK_ROOT_STAGES

# global route
# The lane's constant products read up to 0.9 ns worse on the global routes
# than on the extracted detailed routes (R67: -0.42 ns in the first repair
# round, +0.53 ns after routing), so detailed routing starts from a global
# route that misses setup by less than 0.4 ns.
export ROUTE_MIN_SETUP_SLACK := -0.4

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
