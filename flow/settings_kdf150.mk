# speed grade of release 3.0, on the second base's routed layout of release 2.2

# folders, period and constraints
export BUILD_DIR := build/kdf150
NORTH_DIR := build/kdf150_north
DESIGN_FILE := design_150.json
export SDC_FUNC := constraints/kdf150_func.sdc
export SDC_SHIFT := constraints/kdf150_shift.sdc
export SDC_COMMON := constraints/kdf150_common.sdc
NORTH_SDC := constraints/kdf150_func_north.sdc

# The layout starts from release 2.2's balanced layout, rebuilt from
# committed files, so its outline, pins, clock tree and spare cells are
# those of release 2.2. Laid out again from synthesis at 6.667 ns, the tree
# missed the drop-in targets (skew 0.527 ns, mean insertion 2.753 ns at
# slow on sign-off's parasitics, R141).
SPEED_START := build/kdf2/11_balance.odb

# timing repair at 6.667 ns
# The layout's own extraction reads 0.09 to 0.13 ns slower than sign-off's
# on the lane's products, so a margin of 0.05 ns leaves sign-off over
# 0.1 ns and resizes about 210 cells, where 0.15 ns resized 1,284 and added
# 678. Hold is repaired as after the tree.
export SPEED_SETUP_MARGIN := 0.05
export SPEED_HOLD_MARGIN := 0.1
STAGE_VARS_speed := SPEED_SETUP_MARGIN SPEED_HOLD_MARGIN SPARE_OUTPUT_KEEPOUT ANTENNA_DIODE ANTENNA_MARGIN

# The spare access follows the repair, with release 2.2's moves of group
# g13. Run on release 2.2's spare access instead, the repair's routing left
# four to six of that group's pins out of reach (R144).
export SPARE_ACCESS_INPUT := 11_speed
export FINISH_INPUT := 11_spare_access

# drop-in checks against release 2.2's layouts
PINS_REFERENCE := build/kdf2
PINS_REFERENCE_NORTH := build/kdf2_north
SPARES_SAME_AS := build/kdf2/placed.def

# clock targets as for the second base, with the ring clock's skew no worse
# than release 2.2's 0.051, 0.033 and 0.023 ns (R117) to the three decimals
# that those figures give
CLOCK_RING_MAX_SKEW_slow := 0.0515
CLOCK_RING_MAX_SKEW_typ := 0.0335
CLOCK_RING_MAX_SKEW_fast := 0.0235

# hand-off views
REVISIONS := base150 north150
VIEW_CHECKED := base150
CLOCK_SIGNOFF_REVISION := base150
