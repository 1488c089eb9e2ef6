SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
export THREADS

include tools/tools.mk
include flow/settings.mk

# The second base of release 2.0 is built with LAYOUT=kdf2, which takes its
# own folders, rtl and the settings of the stages that changed.
LAYOUT ?= kdf
ifeq ($(LAYOUT),kdf2)
include flow/settings_kdf2.mk
endif

# The speed grade of release 3.0 (LAYOUT=kdf150) starts from the second
# base's routed layout of release 2.2 and takes its own period, constraints
# and folders.
ifeq ($(LAYOUT),kdf150)
include flow/settings_kdf2.mk
include flow/settings_kdf150.mk
endif

export BUILD_DIR ?= build/kdf
export SYNTH_DIR := $(BUILD_DIR)
B := $(BUILD_DIR)
EQUIV_HINTS = $(realpath $(B))/stages

.PHONY: all synth counts floorplan macros pins grid global scan spares placed flow-check congestion \
  check-floorplan check-floorplan-bad check-layout-bad equiv early picture clean-flow

all: placed

# each stage's settings and the checksums of its inputs, rewritten only
# when they change, so that make restarts the flow from the stage whose
# settings or input contents moved, whatever the files' dates
STAGE_VARS_synth := TOP LAYOUT_RTL DONT_USE LIB_SLOW TECH_LEF SYNTH_PARAMETERS
STAGE_VARS_floorplan := RC_SCALE_SLOW RC_SCALE_FAST SITE CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y ROUTING_LAYERS \
  SCAN_PAIRS TIE_LOW TIE_HIGH
STAGE_VARS_macros := MACRO_BACK_GAP MACRO_HALO LANE_BAND CANDIDATE_CHANNEL \
  UPSTREAM_CHANNEL OUTPUT_CHANNEL OUTPUT_POCKET
STAGE_VARS_pins := PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL
STAGE_VARS_grid := RAIL_WIDTH SUPPLY_STRAP_WIDTH SUPPLY_STRAP_PITCH \
  MACRO_STRAP_WIDTH MACRO_STRAP_PITCH SUPPLY_LAYER
STAGE_VARS_global := PLACE_DENSITY PLACE_SEED ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 \
  ROUTE_ADJUST_UPPER
STAGE_VARS_scan := SCAN_CHAINS SCAN_MAX_LENGTH SCAN_RING_CHAINS SCAN_BAND
STAGE_VARS_spares := SPARE_MIX SPARE_FLOP SPARE_DIODE SPARE_TARGETS SPARE_PLAN_REACH SPARE_FILL_REACH \
  SPARE_CLEARANCE SPARE_GRID
STAGE_VARS_placed := PORT_DIODE PORT_DIODE_PIN

$(B)/%.vars: FORCE
	@mkdir -p $(B)
	@printf '%s\n' $(foreach v,$(STAGE_VARS_$*) $(STAGE_VARS_EXTRA_$*),'$(v)=$($(v))') > $@.new
	@sha256sum $(filter-out FORCE,$^) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# The base layers of both revisions are those of release 1.1, so the layout
# is built from the RTL before the change of release 1.2, which the patch
# gives back. The changed layouts take the RTL as it stands.
# The RTL of release 1.2 is given back from the RTL as it stands by one
# patch, and that of release 1.1 from release 1.2's by another.
RELEASE_1_2_RTL_DIR := build/release_1_2
RELEASE_1_2_RTL := $(addprefix $(RELEASE_1_2_RTL_DIR)/,$(RTL_FILES))
BASE_RTL_DIR := build/release_1_1
BASE_RTL := $(addprefix $(BASE_RTL_DIR)/,$(RTL_FILES))
LAYOUT_RTL ?= $(BASE_RTL)

$(RELEASE_1_2_RTL) &: $(RTL_FILES) rtl/release_1_2.patch
	rm -rf $(RELEASE_1_2_RTL_DIR)
	mkdir -p $(RELEASE_1_2_RTL_DIR)
	cp -r rtl $(RELEASE_1_2_RTL_DIR)/
	patch -d $(RELEASE_1_2_RTL_DIR) -p1 -s < rtl/release_1_2.patch

$(BASE_RTL) &: $(RELEASE_1_2_RTL) rtl/release_1_1.patch
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	cp -r $(RELEASE_1_2_RTL_DIR)/rtl $(BASE_RTL_DIR)/
	patch -d $(BASE_RTL_DIR) -p1 -s < rtl/release_1_1.patch

# The patch of release 1.2 is written again from its tag after a change of
# the RTL.
.PHONY: rtl-patches
rtl-patches:
	{ echo "RTL of release 1.2 from the RTL as it stands, written by make rtl-patches from the tag v1.2"; \
	  git diff HEAD v1.2 -- $(RTL_FILES); } > rtl/release_1_2.patch

# synthesis
synth: $(B)/synth.v
$(B)/synth.vars: $(LAYOUT_RTL) $(SDC_FUNC) $(SDC_COMMON) constraints/kdf_scan_ports.sdc \
  tools/synth.tcl
$(B)/synth.v: $(B)/synth.vars
	RTL_FILES='$(LAYOUT_RTL)' $(SYNTH_RUN) 2>&1 | tee $(B)/synth.log
	@if grep -E '$(SYNTH_NO_MATCH)' $(B)/synth.log; then \
	  echo "synthesis could not apply a constraint"; rm $@; exit 1; fi

# cell counts, buffers and ties apart, and the area after scan replacement
counts: $(B)/synth.v
	python3 scripts/cell_count.py $(B)/synth.v --lef $(CELL_LEF) $(MACRO_LEF)
	python3 scripts/cell_count.py $(B)/synth.v --lef $(CELL_LEF) $(MACRO_LEF) --scan $(SCAN_PAIRS)

# layout stages, one database each
LAYOUT_SDC := $(SDC_FUNC) $(SDC_COMMON) constraints/kdf_scan_ports.sdc

floorplan: $(B)/1_floorplan.odb
$(B)/floorplan.vars: $(B)/synth.v flow/floorplan.tcl flow/scan_replace.tcl flow/common.tcl \
  $(LAYOUT_SDC)
$(B)/1_floorplan.odb: $(B)/floorplan.vars
	$(PNR_RUN) -log $(B)/1_floorplan.log flow/floorplan.tcl

macros: $(B)/2_macros.odb
$(B)/macros.vars: $(B)/1_floorplan.odb flow/macros.tcl flow/common.tcl
$(B)/2_macros.odb: $(B)/macros.vars
	$(PNR_RUN) -log $(B)/2_macros.log flow/macros.tcl

pins: $(B)/3_pins.odb
$(B)/pins.vars: $(B)/2_macros.odb $(PINS_SCRIPT) $(PIN_LIST) flow/common.tcl
$(B)/3_pins.odb: $(B)/pins.vars
	$(PNR_RUN) -log $(B)/3_pins.log $(PINS_SCRIPT)

# The second base places its pins from a list of release 1.2's, which this
# writes from release 1.2's rebuilt base.
.PHONY: pin-list
pin-list: $(FIX_DIR)/final.def scripts/pin_list.py
	python3 scripts/pin_list.py $< flow/pins_release_1_2.txt

grid: $(B)/4_grid.odb
$(B)/grid.vars: $(B)/3_pins.odb flow/grid.tcl flow/common.tcl
$(B)/4_grid.odb: $(B)/grid.vars
	$(PNR_RUN) -log $(B)/4_grid.log flow/grid.tcl

global: $(B)/5_global.odb
$(B)/global.vars: $(B)/4_grid.odb flow/global.tcl flow/common.tcl
$(B)/5_global.odb: $(B)/global.vars
	$(PNR_RUN) -log $(B)/5_global.log flow/global.tcl

scan: $(B)/6_scan.odb
$(B)/scan.vars: $(B)/5_global.odb flow/scan_stitch.tcl flow/common.tcl
$(B)/6_scan.odb: $(B)/scan.vars
	$(PNR_RUN) -log $(B)/6_scan.log flow/scan_stitch.tcl

spares: $(B)/6_spares.odb
$(B)/spares.vars: $(B)/6_scan.odb flow/spares.tcl flow/common.tcl
$(B)/6_spares.odb: $(B)/spares.vars
	$(PNR_RUN) -log $(B)/6_spares.log flow/spares.tcl

placed: $(B)/placed.def
$(B)/placed.vars: $(B)/6_spares.odb flow/placed.tcl $(LAYOUT_SDC) flow/common.tcl
$(B)/placed.def: $(B)/placed.vars
	$(PNR_RUN) -log $(B)/7_placed.log flow/placed.tcl

# layout checks of the placed design
flow-check: $(B)/check.pass
$(B)/check.pass: $(B)/placed.def flow/check.tcl
	$(PNR_RUN) -log $(B)/check.log flow/check.tcl
	@if grep -E '$(PNR_NO_MATCH)' $(B)/check.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	touch $@

# floorplan and scan targets
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(CELL_LEF) $(MACRO_LEF) \
  --utilization $(UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) --halo $(MACRO_HALO) \
  --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) --ring-chains $(SCAN_RING_CHAINS) \
  --routing-layers $(ROUTING_LAYERS) --top-routing-layer $(TOP_ROUTING_LAYER) \
  --output-pocket $(OUTPUT_POCKET)

check-floorplan: $(B)/placed.def
	$(FLOORPLAN_CHECK) --floorplan-def $(B)/floorplan.def --placed-def $(B)/placed.def

# the same check on a placed design with an upright macro, a misplaced pin
# and a cut chain, and with settings that let a chain hold 700 flops, must
# fail on each of the four
check-floorplan-bad: $(B)/placed.def tests/cases/bad_floorplan.sed
	sed -f tests/cases/bad_floorplan.sed $(B)/placed.def > $(B)/bad_floorplan.def
	if $(FLOORPLAN_CHECK) --floorplan-def $(B)/floorplan.def --placed-def $(B)/bad_floorplan.def \
	  --max-length 700 > $(B)/bad_floorplan.log; then echo "the bad floorplan passed"; exit 1; fi
	cat $(B)/bad_floorplan.log
	grep -q 'u_cand_fifo.u_ram0.u_macro is placed R90' $(B)/bad_floorplan.log
	grep -q 'pin bt_data\[0\] .* is off its place' $(B)/bad_floorplan.log
	grep -q 'does not run from scan_in' $(B)/bad_floorplan.log
	grep -q 'the settings ask for 16 chains of at most 700' $(B)/bad_floorplan.log
	@echo "the bad floorplan failed as it should"

# spare cells: tied, present and unchanged, and spread as planned
.PHONY: spares-placed spares-check spares-bad
SPARES_CHECK = python3 scripts/spares_check.py --lef $(CELL_LEF) --mix $(SPARE_MIX) --flop $(SPARE_FLOP) \
  --diode $(SPARE_DIODE) --targets $(foreach target,$(SPARE_TARGETS),'$(target)') --reach $(SPARE_REACH)

SPARES_SAME_AS ?= $(B)/placed.def

spares-placed: $(B)/placed.def
	$(SPARES_CHECK) --plan $(B)/spares.txt --def $(B)/placed.def

# A layout with a spare access stage names the spares that it laid out
# again, which stand where its list says.
SPARES_MOVED = $(if $(SPARE_ACCESS_INPUT),--moved $(B)/spares_moved.txt)

# the routed layout, where every spare stands as it was placed; make writes
# the list of groups and cells for the chip top here
spares-check: $(B)/final.def
	$(SPARES_CHECK) --plan $(B)/spares.txt --def $(B)/final.def --same-as $(SPARES_SAME_AS) \
	  $(SPARES_MOVED) --list $(B)/spares_list.txt

# the list of spares laid out again, with one of them a site off, must fail
.PHONY: spares-moved-bad
spares-moved-bad: $(B)/final.def
	mkdir -p $(B)/spares_bad
	awk '!done && $$1 !~ /^#/ {$$3 = sprintf("%.3f", $$3 + 0.48); done = 1} {print}' $(B)/spares_moved.txt \
	  > $(B)/spares_bad/moved_off.txt
	if $(SPARES_CHECK) --plan $(B)/spares.txt --def $(B)/final.def --same-as $(SPARES_SAME_AS) \
	  --moved $(B)/spares_bad/moved_off.txt > $(B)/spares_bad/moved_off.log; then \
	  echo "the spare a site off its list passed"; exit 1; fi
	cat $(B)/spares_bad/moved_off.log
	grep -q '^FAIL spare_g[0-9]*_[a-z0-9_]* stands at .* here and at .* in $(B)/spares_bad/moved_off.txt' \
	  $(B)/spares_bad/moved_off.log
	@echo "the spare a site off its list failed as it should"

# The second base's clk spare flops, each on a leaf that no clock gate feeds
# and within reach of another cell of that leaf, with the list of leaves.
# The reach is the stage's 50 um and the legalizer's 10.
SPARE_LEAF_REACH ?= 60
SPARE_LEAF_CHECK = $(SPARES_CHECK) --plan $(B)/spares.txt --ungated clk --leaf-reach $(SPARE_LEAF_REACH)
.PHONY: spares-leaves spares-leaves-bad

spares-leaves: $(B)/final.def
	$(SPARE_LEAF_CHECK) --def $< --leaves $(B)/spare_leaves.txt

# a copy with one spare flop moved below a clock gate must fail
spares-leaves-bad: $(B)/final.def tests/cases/spare_gated_leaf.py
	mkdir -p $(B)/spares_bad
	python3 tests/cases/spare_gated_leaf.py $< $(B)/spares_bad/gated_leaf.def --flop spare_g05_flop_clk
	if $(SPARE_LEAF_CHECK) --def $(B)/spares_bad/gated_leaf.def > $(B)/spares_bad/gated_leaf.log; then \
	  echo "the spare flop below a clock gate passed"; exit 1; fi
	cat $(B)/spares_bad/gated_leaf.log
	grep -q 'FAIL spare flop spare_g05_flop_clk hangs on .* below clock gate' $(B)/spares_bad/gated_leaf.log
	@echo "the spare flop below a clock gate failed as it should"

# The second base and its revision are drop-ins for release 1.2's layouts:
# die area, pin shapes, places and order must equal theirs, and a copy with
# one pin moved by a track must fail.
.PHONY: pins-same pins-same-bad
PINS_COMPARE = python3 scripts/pins_compare.py

PINS_REFERENCE ?= $(FIX_DIR)
PINS_REFERENCE_NORTH ?= $(NORTH_FIX_DIR)

pins-same: $(B)/final.def $(NORTH_DIR)/final.def
	$(PINS_COMPARE) $(PINS_REFERENCE)/final.def $(B)/final.def
	$(PINS_COMPARE) $(PINS_REFERENCE_NORTH)/final.def $(NORTH_DIR)/final.def

pins-same-bad: $(B)/final.def
	mkdir -p $(B)/checks
	sed '/^ *- bt_data\[0\] + NET/,/;/s/PLACED ( 360 1701420 )/PLACED ( 360 1701840 )/' $< > $(B)/checks/pin_moved.def
	if $(PINS_COMPARE) $(PINS_REFERENCE)/final.def $(B)/checks/pin_moved.def > $(B)/checks/pin_moved.log; then \
	  echo "the moved pin passed"; exit 1; fi
	cat $(B)/checks/pin_moved.log
	grep -q 'FAIL pin bt_data\[0\] differs' $(B)/checks/pin_moved.log
	@echo "the moved pin failed as it should"

# The speed grade holds every spare cell of release 2.2 where it stood, and
# a copy with one spare a site off must fail.
.PHONY: spares-same spares-same-bad
spares-same: $(B)/final.def scripts/spares_same.py
	python3 scripts/spares_same.py $(PINS_REFERENCE)/final.def $<

spares-same-bad: $(B)/final.def scripts/spares_same.py tests/cases/spare_shifted.sed
	mkdir -p $(B)/checks
	sed -f tests/cases/spare_shifted.sed $< > $(B)/checks/spare_shifted.def
	if python3 scripts/spares_same.py $(PINS_REFERENCE)/final.def $(B)/checks/spare_shifted.def \
	  > $(B)/checks/spare_shifted.log; then echo "the shifted spare passed"; exit 1; fi
	cat $(B)/checks/spare_shifted.log
	grep -q 'moved spare_g13_inv_0' $(B)/checks/spare_shifted.log
	@echo "the shifted spare failed as it should"

# Every macro read goes straight to the D pins of its capture flops, and a
# copy with a buffer put before one capture flop must fail.
.PHONY: macro-capture macro-capture-bad
macro-capture: $(B)/final.def scripts/macro_capture.py
	mkdir -p $(B)/checks
	python3 scripts/macro_capture.py $< --report $(B)/checks/macro_capture.txt

macro-capture-bad: $(B)/final.def scripts/macro_capture.py tests/cases/capture_buffer.py
	mkdir -p $(B)/checks
	python3 tests/cases/capture_buffer.py $< $(B)/checks/capture_buffer.def
	if python3 scripts/macro_capture.py $(B)/checks/capture_buffer.def > $(B)/checks/capture_buffer.log; then \
	  echo "the buffered capture passed"; exit 1; fi
	cat $(B)/checks/capture_buffer.log
	grep -q 'FAIL macro-capture: .* (capture_fault_buf sg13g2_buf_1)' $(B)/checks/capture_buffer.log
	rm $(B)/checks/capture_buffer.def
	@echo "the buffered capture failed as it should"

# every spare pin reached by the router with all other wires held
.PHONY: spares-reach spares-reach-bad
SPARE_REACH_DEF ?= $(B)/final.def
SPARE_REACH_PLAN ?= $(B)/spares.txt
SPARE_REACH_DIR ?= $(B)/checks/spares_reach
SPARE_REACH_LAYERS = --tech-lef $(TECH_LEF) --held $(FIX_HELD_LAYERS)

spares-reach: $(SPARE_REACH_DEF) $(SPARE_REACH_PLAN) scripts/spare_reach.py scripts/spare_reach.tcl \
  flow/fix_def.py flow/fix_trim.py
	mkdir -p $(SPARE_REACH_DIR)
	python3 scripts/spare_reach.py prepare --def $(SPARE_REACH_DEF) --plan $(SPARE_REACH_PLAN) \
	  --cell-lef $(CELL_LEF) --out $(SPARE_REACH_DIR) $(SPARE_REACH_LAYERS) | tee $(SPARE_REACH_DIR)/prepare.log
	SPARE_REACH_DIR=$(SPARE_REACH_DIR) $(PNR_RUN) -log $(SPARE_REACH_DIR)/spare_reach.log scripts/spare_reach.tcl
	python3 scripts/spare_reach.py check --dir $(SPARE_REACH_DIR) $(SPARE_REACH_LAYERS) | tee $(SPARE_REACH_DIR)/check.log

# One copy of the layout has a held wire over the output of a spare that the
# base reaches, and must fail at that pin. A plan with a short line and a
# missing layout must fail too.
SPARE_REACH_BAD ?= $(B)/checks/spares_reach_bad
SPARE_REACH_BLOCKED ?= spare_g01_mux2_0/X

spares-reach-bad: $(SPARE_REACH_DEF) $(SPARE_REACH_PLAN) tests/cases/spare_blocked.py scripts/spare_reach.py
	mkdir -p $(SPARE_REACH_BAD)
	python3 tests/cases/spare_blocked.py --def $(SPARE_REACH_DEF) --cell-lef $(CELL_LEF) \
	  --pin $(SPARE_REACH_BLOCKED) --out $(SPARE_REACH_BAD)/blocked.def
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) spares-reach SPARE_REACH_DEF=$(SPARE_REACH_BAD)/blocked.def \
	  SPARE_REACH_DIR=$(SPARE_REACH_BAD)/blocked > $(SPARE_REACH_BAD)/blocked.log 2>&1; then \
	  echo "the blocked spare passed"; exit 1; fi
	grep 'FAIL spare $(SPARE_REACH_BLOCKED) is not reached' $(SPARE_REACH_BAD)/blocked/check.log
	grep -q 'FAIL spare $(SPARE_REACH_BLOCKED) is not reached: .*of spare_blocked' $(SPARE_REACH_BAD)/blocked/check.log
	{ head -2 $(SPARE_REACH_PLAN); echo '1 spare_g01_inv_0 sg13g2_inv_2'; } > $(SPARE_REACH_BAD)/short_plan.txt
	if python3 scripts/spare_reach.py prepare --def $(SPARE_REACH_DEF) --plan $(SPARE_REACH_BAD)/short_plan.txt \
	  --cell-lef $(CELL_LEF) --out $(SPARE_REACH_BAD)/short_plan $(SPARE_REACH_LAYERS) \
	  > $(SPARE_REACH_BAD)/short_plan.log; then echo "the short plan line passed"; exit 1; fi
	grep -q '^FAIL .*short_plan.txt:3: unparsed line' $(SPARE_REACH_BAD)/short_plan.log
	if python3 scripts/spare_reach.py prepare --def $(SPARE_REACH_BAD)/missing.def --plan $(SPARE_REACH_PLAN) \
	  --cell-lef $(CELL_LEF) --out $(SPARE_REACH_BAD)/missing $(SPARE_REACH_LAYERS) \
	  > $(SPARE_REACH_BAD)/missing.log; then echo "the missing layout passed"; exit 1; fi
	grep -q '^FAIL .*No such file' $(SPARE_REACH_BAD)/missing.log
	@echo "the blocked spare, the short plan line and the missing layout failed as they should"

# Every clock gate takes scan_en on its test enable, so the chains shift
# through it, and a copy with one test enable cut off must fail.
.PHONY: gates-test-enable gates-test-enable-bad
gates-test-enable: $(B)/final.def scripts/gate_enable_check.py
	python3 scripts/gate_enable_check.py $<

gates-test-enable-bad: $(B)/final.def scripts/gate_enable_check.py
	mkdir -p $(B)/checks
	sed 's/ ( u_kin\.u_prim_gate\.u_cell SCE )//' $< > $(B)/checks/sce_open.def
	if python3 scripts/gate_enable_check.py $(B)/checks/sce_open.def > $(B)/checks/sce_open.log; then \
	  echo "the open test enable passed"; exit 1; fi
	cat $(B)/checks/sce_open.log
	grep -q 'FAIL u_kin.u_prim_gate.u_cell/SCE is open' $(B)/checks/sce_open.log
	@echo "the open test enable failed as it should"

# One copy has a spare input cut from its tie, and another lacks the group
# without which the most listed registers are out of reach.
spares-bad: $(B)/placed.def tests/cases/spare_faults.py
	python3 tests/cases/spare_faults.py --def $(B)/placed.def --plan $(B)/spares.txt --lef $(CELL_LEF) \
	  --targets $(foreach target,$(SPARE_TARGETS),'$(target)') --reach $(SPARE_REACH) --out $(B)/spares_bad
	if $(SPARES_CHECK) --plan $(B)/spares.txt --def $(B)/spares_bad/open_input.def \
	  > $(B)/spares_bad/open_input.log; then echo "the open spare input passed"; exit 1; fi
	if $(SPARES_CHECK) --plan $(B)/spares_bad/no_group_plan.txt --def $(B)/spares_bad/no_group.def \
	  > $(B)/spares_bad/no_group.log; then echo "the missing group passed"; exit 1; fi
	cat $(B)/spares_bad/open_input.log $(B)/spares_bad/no_group.log
	grep -q 'FAIL input spare_g01_nand2_0/A is open' $(B)/spares_bad/open_input.log
	grep -q 'FAIL register .* has no complete group of its clock within $(SPARE_REACH) um' $(B)/spares_bad/no_group.log
	@echo "the open input and the missing group failed as they should"

# equivalence of the last netlist of the flow with the rtl, scan outputs
# taken off both
equiv: $(B)/equiv.pass
$(B)/equiv.pass: $(B)/placed.def $(B)/synth.v $(LAYOUT_RTL) scripts/strip_ports.py
	rm -rf $(B)/equiv
	mkdir -p $(B)/equiv/in
	$(SYNTH_REF) $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out \
	  -o $(B)/equiv/in/ref.v $(LAYOUT_RTL)
	python3 scripts/strip_ports.py $(B)/placed.v $(B)/equiv/in/net.v scan_out
	printf '%s\n' "$$EQUIV_JOB" > $(B)/equiv/job.yaml
	cd "$$(realpath $(B)/equiv)" && $(EQUIV_RUN) 2>&1 | tee equiv.log
	touch $@

# equivalence of a revision's final netlist with the rtl as it stands, scan
# outputs taken off both, with the hints of the synthesis it came from; the
# speed grade's layouts are repaired from the second base's synthesis
EQUIV_FINAL_NETLIST ?= $(B)/final.v
EQUIV_FINAL_DIR ?= $(B)/equiv_final
EQUIV_FINAL_SYNTH ?= build/kdf2

.PHONY: equiv-final equiv-final-north
equiv-final: EQUIV_HINTS = $(realpath $(EQUIV_FINAL_SYNTH))/stages
equiv-final: $(EQUIV_FINAL_NETLIST) $(RTL_FILES) scripts/strip_ports.py
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	$(SYNTH_REF) $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_FINAL_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/strip_ports.py $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/net.v scan_out
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_FINAL_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_FINAL_DIR))" && $(EQUIV_RUN) 2>&1 | tee equiv.log

equiv-final-north:
	$(MAKE) equiv-final EQUIV_FINAL_NETLIST=$(NORTH_DIR)/final.v EQUIV_FINAL_DIR=$(NORTH_DIR)/equiv_final

# the layout checks on a copy with an upright macro, a cell off its supply
# and constraints that name a missing flop and drop an output budget
check-layout-bad: $(B)/placed.def tests/cases/bad_layout.tcl tests/cases/bad_names.sdc
	$(PNR_RUN) -log $(B)/bad_layout_make.log tests/cases/bad_layout.tcl
	if CHECK_DATABASE=$(B)/bad_layout.odb CHECK_CONSTRAINTS=tests/cases/bad_names.sdc \
	  $(PNR_RUN) -log $(B)/bad_layout.log flow/check.tcl; then \
	  echo "the bad layout passed"; exit 1; fi
	grep -q 'u_cand_fifo.u_ram0.u_macro is turned R90' $(B)/bad_layout.log
	grep -q 'VDD is off VDD' $(B)/bad_layout.log
	grep -q 'constraints leave gaps' $(B)/bad_layout.log
	grep -Eq '$(PNR_NO_MATCH)' $(B)/bad_layout.log
	@echo "the bad layout failed as it should"

# sign-off's early checks of the constraints on the placed design
early: $(B)/placed.def
	signoff run signoff/$(TOP).toml --early $(B)/placed.def

# global route of the placed design, for the congestion map
congestion: $(B)/congestion.png
$(B)/congestion.png: $(B)/placed.def flow/congestion.tcl scripts/congestion_map.py
	$(PNR_RUN) -log $(B)/congestion.log flow/congestion.tcl
	python3 scripts/congestion_map.py $(B)/reports/congestion.rpt $(B)/placed.def \
	  $(CELL_LEF) $(MACRO_LEF) --png $@

# layout pictures, the small one for the readme
PYTHON_EXE ?= python3
PICTURE = $(PYTHON_EXE) scripts/picture.py --lef $(CELL_LEF) $(MACRO_LEF)

README_PICTURE ?= doc/kdf_layout.png

.PHONY: readme-picture
readme-picture: $(B)/final.def scripts/picture.py
	$(PICTURE) --routed --run $< $< $(README_PICTURE)

picture: $(B)/placed.png
$(B)/placed.png: $(B)/placed.def scripts/picture.py
	$(PICTURE) --width 1200 --run $< $< $@

clean-flow:
	rm -rf $(B)

# clock tree, routing and the final layout, one database each
STAGE_VARS_cts := LIB_FAST CTS_CLUSTER_SIZE CTS_MAX_SKEW MACRO_CLOCK_ADVANCE
STAGE_VARS_cts_repair := HOLD_MARGIN
STAGE_VARS_route_global := CAP_MARGIN SLEW_MARGIN ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER \
  ROUTE_MIN_SETUP_SLACK ANTENNA_DIODE ANTENNA_MARGIN
STAGE_VARS_route_detail := TOP_ROUTING_LAYER
STAGE_VARS_final := FILL_CELLS RCX_RULES
STAGE_VARS_gds := KLAYOUT_TECH LAYER_MAP GDS_FILES GDS_PIN_DATATYPE GDS_DRAWING_DATATYPE

.PHONY: cts cts-repair route-global route-detail balance final gds

STAGE_TCL := flow/common.tcl flow/corners.tcl flow/clock_report.tcl

# a stage that reads the constraints again must find everything they name
define check_stage_log
	@if grep -E '$(PNR_NO_MATCH)' $(1); then echo "a constraint matches nothing"; exit 1; fi
endef

cts: $(B)/8_cts.odb
$(B)/cts.vars: $(B)/placed.def $(CTS_SCRIPT) $(STAGE_TCL) $(wildcard $(PNR_HOOKS)/cts.tcl) \
  $(LAYOUT_SDC)
$(B)/8_cts.odb: $(B)/cts.vars
	$(PNR_RUN) -log $(B)/8_cts.log $(CTS_SCRIPT)

cts-repair: $(B)/9_cts_repair.odb
$(B)/cts_repair.vars: $(B)/8_cts.odb flow/cts_repair.tcl $(STAGE_TCL) $(LAYOUT_SDC)
$(B)/9_cts_repair.odb: $(B)/cts_repair.vars
	$(PNR_RUN) -log $(B)/9_cts_repair.log flow/cts_repair.tcl
	$(call check_stage_log,$(B)/9_cts_repair.log)

route-global: $(B)/10_route_global.odb
$(B)/route_global.vars: $(B)/9_cts_repair.odb flow/route_global.tcl $(STAGE_TCL) $(LAYOUT_SDC) \
  scripts/congestion_map.py
$(B)/10_route_global.odb: $(B)/route_global.vars
	$(PNR_RUN) -log $(B)/10_route_global.log flow/route_global.tcl
	python3 scripts/congestion_map.py $(B)/reports/route_congestion.rpt $(B)/placed.def \
	  $(CELL_LEF) $(MACRO_LEF) --png $(B)/route_congestion.png

route-detail: $(B)/11_route_detail.odb
$(B)/route_detail.vars: $(B)/10_route_global.odb flow/route_detail.tcl flow/spare_keepout.tcl $(STAGE_TCL) $(LAYOUT_SDC)
$(B)/11_route_detail.odb: $(B)/route_detail.vars
	$(PNR_RUN) -log $(B)/11_route_detail.log flow/route_detail.tcl

# Power recovery on the routed database, in the second base alone: cells on
# paths with slack are made smaller, with the clock tree held, and only their
# nets are routed again.
recover: $(B)/11_recover.odb
$(B)/recover.vars: $(B)/11_route_detail.odb flow/recover.tcl flow/eco_report.tcl flow/spare_keepout.tcl \
  $(STAGE_TCL) $(LAYOUT_SDC)
$(B)/11_recover.odb: $(B)/recover.vars
	$(PNR_RUN) -log $(B)/11_recover.log flow/recover.tcl
	$(call check_stage_log,$(B)/11_recover.log)
	cat $(B)/reports/recover.txt

# Balance of one clock's register sinks on the routed database, in the
# second base alone. The database ahead of it is extracted as sign-off
# extracts it, at every corner; the static timer plans the resizes of the
# tree's buffers on it, one step at a time; the layout stage applies them
# with the rest of the tree held and routes only their nets again.
BALANCE_DIR := $(B)/balance
balance: $(B)/11_balance.odb
$(BALANCE_DIR)/input.def: $(B)/$(BALANCE_INPUT).odb flow/balance_export.tcl
	mkdir -p $(BALANCE_DIR)
	$(PNR_RUN) -log $(BALANCE_DIR)/export.log flow/balance_export.tcl
$(BALANCE_DIR)/input_%.spef: $(BALANCE_DIR)/input.def flow/views_parasitics.tcl
	VIEW_DEF=$< VIEW_OUT=$@ VIEW_RC_MODEL=$(VIEW_RC_MODEL) VIEW_RC_RULES=$(VIEW_RC_RULES) \
	  VIEW_RC_SCALE=$(VIEW_RC_SCALE_$*) $(VIEW_EXTRACT_RUN) -log $(BALANCE_DIR)/extract_$*.log \
	  flow/views_parasitics.tcl
$(BALANCE_DIR)/plan.txt: $(BALANCE_DIR)/input.def $(foreach c,slow typ fast,$(BALANCE_DIR)/input_$(c).spef) \
  flow/clock_balance_plan.tcl $(SDC_FUNC) $(B)/balance.vars
	BALANCE_DIR=$(BALANCE_DIR) $(foreach c,slow typ fast,BALANCE_LIBS_$(c)='$(VIEW_LIBS_$(c))') \
	  $(STA_RUN) flow/clock_balance_plan.tcl 2>&1 | tee $(BALANCE_DIR)/plan.log
	@if ! grep -q 'skew before: .* planned with' $(BALANCE_DIR)/plan.log; then \
	  echo "the balance plan did not finish"; rm -f $@; exit 1; fi
$(B)/balance.vars: $(B)/$(BALANCE_INPUT).odb flow/clock_balance.tcl flow/eco_report.tcl flow/spare_keepout.tcl \
  $(STAGE_TCL) $(LAYOUT_SDC)
$(B)/11_balance.odb: $(B)/balance.vars $(BALANCE_DIR)/plan.txt
	BALANCE_DIR=$(BALANCE_DIR) $(PNR_RUN) -log $(B)/11_balance.log flow/clock_balance.tcl
	$(call check_stage_log,$(B)/11_balance.log)
	cat $(B)/reports/balance.txt

# Planted faults of the checks of the recovery and the balance: each stage
# runs in a scratch folder from this layout's database ahead of it, with one
# clk buffer and one spare resized after its repairs (tests/cases/stage_fault.tcl),
# and must fail on the changed tree and the changed spare.
.PHONY: recover-bad balance-bad
STAGE_FAULT_DIR ?= $(CHECKS_DIR)/stage_fault
recover-bad: $(B)/11_route_detail.odb tests/cases/stage_fault.tcl | $(CHECKS_DIR)
	rm -rf $(STAGE_FAULT_DIR)/recover
	mkdir -p $(STAGE_FAULT_DIR)/recover
	ln -s $(abspath $(B)/11_route_detail.odb) $(STAGE_FAULT_DIR)/recover/11_route_detail.odb
	if BUILD_DIR=$(STAGE_FAULT_DIR)/recover STAGE_FAULT=tests/cases/stage_fault.tcl \
	  $(PNR_RUN) -log $(STAGE_FAULT_DIR)/recover/11_recover.log flow/recover.tcl \
	  > $(STAGE_FAULT_DIR)/recover/run.log 2>&1 && ! grep -q 'power recovery failed' $(STAGE_FAULT_DIR)/recover/11_recover.log; then \
	  echo "the recovery with a resized clock buffer and spare passed"; exit 1; fi
	grep '^planted fault: clock buffer .*, spare spare_g01_buf_0' $(STAGE_FAULT_DIR)/recover/11_recover.log
	grep 'power recovery failed: .*the clock tree changed in [0-9]* lines; [0-9]* spare cells changed' \
	  $(STAGE_FAULT_DIR)/recover/11_recover.log
	@echo "the recovery with a resized clock buffer and spare failed as it should"

balance-bad: $(B)/$(BALANCE_INPUT).odb $(BALANCE_DIR)/plan.txt tests/cases/stage_fault.tcl | $(CHECKS_DIR)
	rm -rf $(STAGE_FAULT_DIR)/balance
	mkdir -p $(STAGE_FAULT_DIR)/balance
	ln -s $(abspath $(B)/$(BALANCE_INPUT).odb) $(STAGE_FAULT_DIR)/balance/$(BALANCE_INPUT).odb
	if BUILD_DIR=$(STAGE_FAULT_DIR)/balance BALANCE_DIR=$(BALANCE_DIR) STAGE_FAULT=tests/cases/stage_fault.tcl \
	  $(PNR_RUN) -log $(STAGE_FAULT_DIR)/balance/11_balance.log flow/clock_balance.tcl \
	  > $(STAGE_FAULT_DIR)/balance/run.log 2>&1 && ! grep -q 'clock balance failed' $(STAGE_FAULT_DIR)/balance/11_balance.log; then \
	  echo "the balance with a resized clock buffer and spare passed"; exit 1; fi
	grep '^planted fault: clock buffer .*, spare spare_g01_buf_0' $(STAGE_FAULT_DIR)/balance/11_balance.log
	grep 'clock balance failed: .*the clock tree changed beyond the resized buffers in [0-9]* lines; [0-9]* spare cells changed' \
	  $(STAGE_FAULT_DIR)/balance/11_balance.log
	@echo "the balance with a resized clock buffer and spare failed as it should"

# Spare access on the routed database, in the second base alone: the logic
# spares of the named groups are laid out again in free sites beside them,
# and the nets over open spare pins and over those spares are routed again
# with Metal2 kept off the open pins and Metal3 off the spares' rows.
spare-access: $(B)/11_spare_access.odb
$(B)/spare_access.vars: $(B)/$(SPARE_ACCESS_INPUT).odb flow/spare_access.tcl flow/eco_report.tcl \
  flow/spare_keepout.tcl $(STAGE_TCL) $(LAYOUT_SDC)
$(B)/11_spare_access.odb: $(B)/spare_access.vars
	$(PNR_RUN) -log $(B)/11_spare_access.log flow/spare_access.tcl
	$(call check_stage_log,$(B)/11_spare_access.log)
	cat $(B)/reports/spare_access.txt

# Planted fault of the route check that the stages routing with keep-outs
# run once the keep-outs are gone: a Metal2 obstruction over a routed wire
# on a copy of the spare access stage's database must be counted, and a
# report with a line of an unknown form must stop the check.
.PHONY: route-check-bad
route-check-bad: $(B)/11_spare_access.odb flow/spare_keepout.tcl tests/cases/route_check_fault.tcl | $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/route_check_bad
	mkdir -p $(CHECKS_DIR)/route_check_bad
	ROUTE_CHECK_DB=$(B)/11_spare_access.odb ROUTE_CHECK_OUT=$(CHECKS_DIR)/route_check_bad \
	  $(PNR_RUN) -log $(CHECKS_DIR)/route_check_bad/run.log tests/cases/route_check_fault.tcl > /dev/null
	grep '^route check found [1-9][0-9]* violations with the planted obstruction over net ' \
	  $(CHECKS_DIR)/route_check_bad/run.log
	grep '^the report with an unread line stopped the check: route check: unread line' \
	  $(CHECKS_DIR)/route_check_bad/run.log
	@echo "the planted obstruction and the unread line failed the route check as they should"

# Planted faults of the router's second run in that check and of the stop
# on violations left. A floating piece of Metal2 under the minimum area on a
# copy of the spare access stage's database must be left when the router's
# run is made idle and cleared when it runs again. The spare access stage
# then runs in a scratch folder from this layout's database ahead of it,
# with a Metal2 obstruction over a routed input pin that no route can clear,
# and must stop on the violation left. Neither target names a database as a
# prerequisite, because that would start the layout stages ahead of it.
# Each fails when its database is missing.
.PHONY: route-rerun-bad route-left-bad
route-rerun-bad: flow/spare_keepout.tcl tests/cases/route_rerun_fault.tcl
	test -f $(B)/11_spare_access.odb || { echo "no $(B)/11_spare_access.odb"; exit 1; }
	rm -rf $(CHECKS_DIR)/route_rerun_bad
	mkdir -p $(CHECKS_DIR)/route_rerun_bad
	ROUTE_CHECK_DB=$(B)/11_spare_access.odb ROUTE_CHECK_OUT=$(CHECKS_DIR)/route_rerun_bad \
	  $(PNR_RUN) -log $(CHECKS_DIR)/route_rerun_bad/run.log tests/cases/route_rerun_fault.tcl > /dev/null
	grep '^with the router run made idle the route check left [1-9][0-9]* of [1-9][0-9]* violations' \
	  $(CHECKS_DIR)/route_rerun_bad/run.log
	grep '^the router ran again and cleared [1-9][0-9]* violations of the planted piece on net .*, 0 left' \
	  $(CHECKS_DIR)/route_rerun_bad/run.log
	@echo "the planted piece was left by the idle run and cleared by the router as it should"

route-left-bad: flow/spare_access.tcl flow/spare_keepout.tcl tests/cases/route_left_fault.tcl
	test -f $(B)/$(SPARE_ACCESS_INPUT).odb || { echo "no $(B)/$(SPARE_ACCESS_INPUT).odb"; exit 1; }
	rm -rf $(CHECKS_DIR)/route_left_bad
	mkdir -p $(CHECKS_DIR)/route_left_bad
	ln -s $(abspath $(B)/$(SPARE_ACCESS_INPUT).odb) $(CHECKS_DIR)/route_left_bad/$(SPARE_ACCESS_INPUT).odb
	if BUILD_DIR=$(CHECKS_DIR)/route_left_bad STAGE_FAULT=tests/cases/route_left_fault.tcl \
	  $(PNR_RUN) -log $(CHECKS_DIR)/route_left_bad/11_spare_access.log flow/spare_access.tcl \
	  > $(CHECKS_DIR)/route_left_bad/run.log 2>&1 && ! grep -q 'spare access failed' $(CHECKS_DIR)/route_left_bad/11_spare_access.log; then \
	  echo "the spare access with an obstruction over a routed pin passed"; exit 1; fi
	grep '^planted fault: Metal2 obstruction over pin ' $(CHECKS_DIR)/route_left_bad/11_spare_access.log
	grep '^route check: [1-9][0-9]* violations found, [1-9][0-9]* left' $(CHECKS_DIR)/route_left_bad/11_spare_access.log
	grep "srcs: net:$$(sed -n 's/^planted fault: .* of net //p' $(CHECKS_DIR)/route_left_bad/11_spare_access.log) obstruction:" \
	  $(CHECKS_DIR)/route_left_bad/reports/spare_access/route_check.rpt
	grep 'spare access failed: .*[1-9][0-9]* router violations left' $(CHECKS_DIR)/route_left_bad/11_spare_access.log
	@echo "the spare access with an obstruction over a routed pin stopped on the violation left as it should"

# Planted fault of the checks of the spare access: the stage runs in a
# scratch folder from this layout's database ahead of it with one clk buffer
# and one spare outside its groups resized, and must fail on both.
.PHONY: access-bad
access-bad: $(B)/$(SPARE_ACCESS_INPUT).odb tests/cases/stage_fault.tcl | $(CHECKS_DIR)
	rm -rf $(STAGE_FAULT_DIR)/access
	mkdir -p $(STAGE_FAULT_DIR)/access
	ln -s $(abspath $(B)/$(SPARE_ACCESS_INPUT).odb) $(STAGE_FAULT_DIR)/access/$(SPARE_ACCESS_INPUT).odb
	if BUILD_DIR=$(STAGE_FAULT_DIR)/access STAGE_FAULT=tests/cases/stage_fault.tcl \
	  $(PNR_RUN) -log $(STAGE_FAULT_DIR)/access/11_spare_access.log flow/spare_access.tcl \
	  > $(STAGE_FAULT_DIR)/access/run.log 2>&1 && ! grep -q 'spare access failed' $(STAGE_FAULT_DIR)/access/11_spare_access.log; then \
	  echo "the spare access with a resized clock buffer and spare passed"; exit 1; fi
	grep '^planted fault: clock buffer .*, spare spare_g01_buf_0' $(STAGE_FAULT_DIR)/access/11_spare_access.log
	grep 'spare access failed: .*the clock tree changed in [0-9]* lines; [0-9]* other cells changed (.*resized spare_g01_buf_0' \
	  $(STAGE_FAULT_DIR)/access/11_spare_access.log
	@echo "the spare access with a resized clock buffer and spare failed as it should"

# Timing repair at the speed grade's period on release 2.2's routed layout,
# in the speed grade alone, with the clock tree, the spares and every other
# cell held. The start is copied only when its contents change.
.PHONY: speed
speed: $(B)/11_speed.odb
$(B)/11_start.odb: FORCE
	$(MAKE) LAYOUT=kdf2 $(SPEED_START)
	mkdir -p $(B)
	cmp -s $(SPEED_START) $@ || cp $(SPEED_START) $@
	for plan in spares.txt floorplan.def 6_scan.log; do \
	  cmp -s $(dir $(SPEED_START))$$plan $(B)/$$plan || cp $(dir $(SPEED_START))$$plan $(B)/$$plan; done
$(B)/speed.vars: $(B)/11_start.odb flow/speed.tcl flow/eco_report.tcl flow/spare_keepout.tcl \
  $(STAGE_TCL) $(LAYOUT_SDC)
$(B)/11_speed.odb: $(B)/speed.vars
	$(PNR_RUN) -log $(B)/11_speed.log flow/speed.tcl
	$(call check_stage_log,$(B)/11_speed.log)
	cat $(B)/reports/speed.txt

# planted fault of the stage's checks, as for the recovery
.PHONY: speed-bad
speed-bad: $(B)/11_start.odb tests/cases/stage_fault.tcl | $(CHECKS_DIR)
	rm -rf $(STAGE_FAULT_DIR)/speed
	mkdir -p $(STAGE_FAULT_DIR)/speed
	ln -s $(abspath $(B)/11_start.odb) $(STAGE_FAULT_DIR)/speed/11_start.odb
	if BUILD_DIR=$(STAGE_FAULT_DIR)/speed STAGE_FAULT=tests/cases/stage_fault.tcl \
	  $(PNR_RUN) -log $(STAGE_FAULT_DIR)/speed/11_speed.log flow/speed.tcl \
	  > $(STAGE_FAULT_DIR)/speed/run.log 2>&1 && ! grep -q 'speed repair failed' $(STAGE_FAULT_DIR)/speed/11_speed.log; then \
	  echo "the speed repair with a resized clock buffer and spare passed"; exit 1; fi
	grep '^planted fault: clock buffer .*, spare spare_g01_buf_0' $(STAGE_FAULT_DIR)/speed/11_speed.log
	grep 'speed repair failed: .*the clock tree changed in [0-9]* lines; [0-9]* spare cells changed' \
	  $(STAGE_FAULT_DIR)/speed/11_speed.log
	@echo "the speed repair with a resized clock buffer and spare failed as it should"

# filled database, DEF and netlist, then the checks and timing of the
# routed design
final: $(B)/final.def
$(B)/final.vars: $(B)/$(FINISH_INPUT).odb flow/finish.tcl $(STAGE_TCL) $(wildcard $(PNR_HOOKS)/finish.tcl) \
  $(LAYOUT_SDC)
$(B)/final.def: $(B)/final.vars
	$(PNR_RUN) -log $(B)/12_final.log flow/finish.tcl
	$(call check_stage_log,$(B)/12_final.log)

gds: $(B)/final.gds
$(B)/gds.vars: $(B)/final.def flow/gds.py
$(B)/final.gds: $(B)/gds.vars
	python3 flow/gds.py $(B)/final.def $@ --tech $(KLAYOUT_TECH) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --top $(TOP) \
	  --pin-datatype $(GDS_PIN_DATATYPE) --drawing-datatype $(GDS_DRAWING_DATATYPE)

# own checks of the final netlist and layout: scan shift, reset from
# unknown, clock tree and latency, each with a planted fault that must fail
.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad clock-tree clock-tree-bad latency latency-bad

CHECKS_DIR ?= $(B)/checks
CHECK_NETLIST ?= $(if $(wildcard $(B)/final.v),$(B)/final.v,$(B)/placed.v)
SIM_MODELS := $(CELLS)/verilog/sg13g2_stdcell.v $(CELLS)/verilog/sg13g2_udp.v \
  $(foreach m,$(MACROS),$(SRAM)/verilog/$(m).v) \
  $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FILES := tb/kdf_model.sv tb/kdf_stimulus.sv tb/kdf_tb.sv

$(CHECKS_DIR):
	mkdir -p $@

# clk period that the benches take as +period_ns, the design file's unless
# given, and that the scan and reset benches name in their logs
DESIGN_PERIOD := $(shell python3 scripts/design_period.py $(DESIGN_FILE) --clock clk --print)
BENCH_PERIOD ?= $(DESIGN_PERIOD)

# scan shift through every chain, against the stitching's chain list
scan-shift scan-shift-bad: SIM_TOP := kdf_scan_tb
SCAN_SHIFT = python3 scripts/scan_shift.py \
  --simulator '$(SIM_RUN) rtl/kdf_pkg.sv tb/scan/kdf_macro_idle.sv tb/scan/kdf_scan_tb.sv $(SIM_MODELS)' \
  --chain-list $(B)/6_scan.log --chains $(SCAN_CHAINS) --ring-chains $(SCAN_RING_CHAINS) \
  --period-ns $(BENCH_PERIOD)

scan-shift: | $(CHECKS_DIR)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --log $(CHECKS_DIR)/scan_shift_$(BENCH_PERIOD).log

# Chains 3 and 15 take each other's scan input in one copy, and in another
# test_mode is held low inside, so that shifting resets both domains.
scan-shift-bad: tests/cases/bad_scan.sed tests/cases/no_reset_bypass.sed | $(CHECKS_DIR)
	sed -f tests/cases/bad_scan.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/bad_scan.v
	if $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/bad_scan.v --log $(CHECKS_DIR)/bad_scan_$(BENCH_PERIOD).log; then \
	  echo "the swapped chains passed"; exit 1; fi
	grep -q 'FAIL chain 3: its one came out of scan_out\[15\]' $(CHECKS_DIR)/bad_scan_$(BENCH_PERIOD).log
	grep -q 'FAIL chain 15: its one came out of scan_out\[3\]' $(CHECKS_DIR)/bad_scan_$(BENCH_PERIOD).log
	sed -f tests/cases/no_reset_bypass.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/no_reset_bypass.v
	if $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/no_reset_bypass.v \
	  --log $(CHECKS_DIR)/no_reset_bypass_$(BENCH_PERIOD).log; then \
	  echo "the missing reset bypass passed"; exit 1; fi
	grep -q 'FAIL chain 15: its one never came out' $(CHECKS_DIR)/no_reset_bypass_$(BENCH_PERIOD).log
	@echo "the swapped chains and the missing reset bypass failed as they should"

# both resets from an unknown start, on the netlist and on the rtl
reset-x reset-x-bad: SIM_TOP := kdf_reset_tb
RESET_X = python3 scripts/reset_x.py --simulator '$(SIM_RUN) tb/reset/kdf_reset_tb.sv $(SIM_MODELS)' \
  --period-ns $(BENCH_PERIOD)

reset-x: | $(CHECKS_DIR)
	$(RESET_X) --name $(CHECK_NETLIST) --log $(CHECKS_DIR)/reset_x_netlist_$(BENCH_PERIOD).log \
	  rtl/kdf_pkg.sv $(CHECK_NETLIST)
	$(RESET_X) --name rtl --log $(CHECKS_DIR)/reset_x_rtl_$(BENCH_PERIOD).log $(RTL_FILES)

# the flop behind bt_ready loses its reset
reset-x-bad: tests/cases/bad_reset.sed | $(CHECKS_DIR)
	sed -f tests/cases/bad_reset.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/bad_reset.v
	if $(RESET_X) --name $(CHECKS_DIR)/bad_reset.v --log $(CHECKS_DIR)/bad_reset_$(BENCH_PERIOD).log \
	  rtl/kdf_pkg.sv $(CHECKS_DIR)/bad_reset.v; then \
	  echo "the cut reset passed"; exit 1; fi
	grep -q 'bt_ready x, .* as the main reset is asserted' $(CHECKS_DIR)/bad_reset_$(BENCH_PERIOD).log
	@echo "the cut reset failed as it should"

# insertion delay and skew at each corner, one corner a session
CLOCK_CORNERS := slow typ fast
LIB_TYP := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
CLOCK_LIBS_slow = $(LIB_SLOW)
CLOCK_LIBS_typ = $(LIB_TYP)
CLOCK_LIBS_fast = $(LIB_FAST)
export CLOCK_MAX_INSERTION ?= 3.0
export CLOCK_MAX_SKEW ?= 0.6
# The database and parasitics are those of this make's layout. They are not
# exported, because a make of another layout started from this one (as
# make signoff starts the second base's) would read them in place of its own.
CLOCK_DATABASE ?= $(B)/12_final.odb
CLOCK_SPEF ?= $(B)/final.spef

.PHONY: $(CLOCK_CORNERS:%=clock-tree-%)
clock-tree: $(CLOCK_CORNERS:%=clock-tree-%)

$(CLOCK_CORNERS:%=clock-tree-%): clock-tree-%: | $(CHECKS_DIR)
	CLOCK_CORNER=$* CLOCK_LIBS='$(CLOCK_LIBS_$*)' CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(CLOCK_SPEF) \
	  $(PNR_RUN) -log $(CHECKS_DIR)/clock_tree_$*.log scripts/clock_tree.tcl

# One clk flop is moved to the core corner farthest from its clock leaf.
# Its parasitics are estimated, because the SPEF knows the old place only.
clock-tree-bad: tests/cases/long_clock_leaf.tcl | $(CHECKS_DIR)
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_BAD_DATABASE=$(CHECKS_DIR)/long_clock_leaf.odb \
	  $(PNR_RUN) -log $(CHECKS_DIR)/long_clock_leaf.log tests/cases/long_clock_leaf.tcl
	if CLOCK_CORNER=slow CLOCK_LIBS='$(LIB_SLOW)' CLOCK_DATABASE=$(CHECKS_DIR)/long_clock_leaf.odb \
	  CLOCK_SPEF= $(PNR_RUN) -log $(CHECKS_DIR)/clock_tree_bad.log scripts/clock_tree.tcl; then \
	  echo "the long clock leaf passed"; exit 1; fi
	grep -q 'latest u_rst_sync_main.released' $(CHECKS_DIR)/clock_tree_bad.log
	@echo "the long clock leaf failed as it should"

# the testbench with the latency assertions in force
latency latency-bad: SIM_TOP := kdf_tb
# one lane writes through the first port alone
LATENCY = python3 scripts/latency.py --simulator '$(SIM_RUN)' --writes 1

latency: | $(CHECKS_DIR)
	$(LATENCY) --assertions rtl/kdf.sv --log $(CHECKS_DIR)/latency_allpass.log \
	  $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) +test=allpass +seed=4 +period_ns=$(BENCH_PERIOD)
	$(LATENCY) --assertions rtl/kdf.sv --log $(CHECKS_DIR)/latency_workload.log \
	  $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD)

# a copy of the rtl whose merge takes one stage too many
latency-bad: tests/cases/late_write.patch | $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/late
	mkdir -p $(CHECKS_DIR)/late
	cp -r rtl $(CHECKS_DIR)/late/
	patch -s -d $(CHECKS_DIR)/late -p1 < tests/cases/late_write.patch
	$(LATENCY) --late --assertions $(CHECKS_DIR)/late/rtl/kdf.sv --log $(CHECKS_DIR)/latency_late.log \
	  $(addprefix $(CHECKS_DIR)/late/,$(RTL_FILES)) $(BENCH_FILES) $(SIM_MODELS) +test=allpass +seed=4 +period_ns=$(BENCH_PERIOD)

# a copy of the rtl that keeps a staged copy when a window starts on its bank
.PHONY: stage-abort-bad
stage-abort-bad: SIM_TOP := kdf_tb
stage-abort-bad: tests/cases/no_window_abort.patch | $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/no_window_abort
	mkdir -p $(CHECKS_DIR)/no_window_abort
	cp -r rtl $(CHECKS_DIR)/no_window_abort/
	patch -s -d $(CHECKS_DIR)/no_window_abort -p1 < tests/cases/no_window_abort.patch
	$(SIM_RUN) $(addprefix $(CHECKS_DIR)/no_window_abort/,$(RTL_FILES)) $(BENCH_FILES) $(SIM_MODELS) \
	  +test=copy_at_start +seed=13 +period_ns=$(BENCH_PERIOD) > $(CHECKS_DIR)/no_window_abort.log 2>&1
	if grep -q '^BENCH PASS' $(CHECKS_DIR)/no_window_abort.log; then echo "the copy without the window abort passed"; exit 1; fi
	grep 'set D still applying' $(CHECKS_DIR)/no_window_abort.log
	@echo "the copy without the window abort failed as it should"

# a copy of the bench that lowers test_mode after the release and releases the
# resets at once after a change
.PHONY: test-mode-bad
test-mode-bad: SIM_TOP := kdf_tb
test-mode-bad: tests/cases/test_mode_released.patch | $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/test_mode_released
	mkdir -p $(CHECKS_DIR)/test_mode_released
	cp -r tb $(CHECKS_DIR)/test_mode_released/
	patch -s -d $(CHECKS_DIR)/test_mode_released -p1 < tests/cases/test_mode_released.patch
	$(SIM_RUN) $(RTL_FILES) $(addprefix $(CHECKS_DIR)/test_mode_released/,$(BENCH_FILES)) $(SIM_MODELS) \
	  +test=test_mode +seed=14 +period_ns=$(BENCH_PERIOD) > $(CHECKS_DIR)/test_mode_released.log 2>&1
	if grep -q '^BENCH PASS' $(CHECKS_DIR)/test_mode_released.log; then echo "the broken test_mode rule passed"; exit 1; fi
	grep 'test_mode changed to 0 while rst_n is 1' $(CHECKS_DIR)/test_mode_released.log
	grep -m 1 'a reset pin rose .* after test_mode changed' $(CHECKS_DIR)/test_mode_released.log
	@echo "the broken test_mode rule failed as it should"

# Copies of the bench whose sweeps miss their aim, each of which must fail on
# its own check, on one side in the first copy and on the other in the
# second: the second main resets end before the reload does, or start after
# it; the shortest main resets and those of test_mode_main come after the
# handshakes, or all within them; the ring resets of a snapshot stop short of
# its end, or start after it; those near the reload's acknowledge come far
# ahead of it, or after it; the resets of both domains outlast the apply and
# the snapshot; the window-end sweep of C starts eight ring_clk edges after
# the crossing, or eight ahead of its usual start, and the copy sweep two
# edges ahead of it. In three more copies the search for the crossing starts
# 100 clk cycles late or 60 early, or takes a probe for one that matches
# neither set, and set B's bound is two ring_clk cycles with the reads of
# CONTROL sent before the values of C.
.PHONY: sweep-miss-bad
sweep-miss-bad: SIM_TOP := kdf_tb
SWEEP_MISS := $(CHECKS_DIR)/sweep_miss
SWEEP_MISS_COPIES := sweep_miss sweep_other crossing_high crossing_low search_fault
SWEEP_MISS_RUN_sweep_miss := +test=main_reset,ring_reset,apply,copy_at_start,test_mode,test_mode_main +seed=15
SWEEP_MISS_RUN_sweep_other := +test=main_reset,ring_reset,apply,test_mode_main +seed=17
SWEEP_MISS_RUN_crossing_high := +test=copy_at_start +seed=16
SWEEP_MISS_RUN_crossing_low := +test=copy_at_start +seed=18
SWEEP_MISS_RUN_search_fault := +test=copy_at_start +seed=19
sweep-miss-bad: $(SWEEP_MISS_COPIES:%=tests/cases/%.patch) | $(CHECKS_DIR)
	rm -rf $(SWEEP_MISS)
	for copy in $(SWEEP_MISS_COPIES); do \
	  mkdir -p $(SWEEP_MISS)/$$copy && cp -r tb $(SWEEP_MISS)/$$copy/ && \
	  patch -s -d $(SWEEP_MISS)/$$copy -p1 < tests/cases/$$copy.patch || exit 1; done
	$(foreach copy,$(SWEEP_MISS_COPIES),$(SIM_RUN) $(RTL_FILES) $(addprefix $(SWEEP_MISS)/$(copy)/,$(BENCH_FILES)) \
	  $(SIM_MODELS) $(SWEEP_MISS_RUN_$(copy)) +period_ns=$(BENCH_PERIOD) > $(SWEEP_MISS)/$(copy).log 2>&1 || true;)
	if grep -q '^BENCH PASS' $(SWEEP_MISS_COPIES:%=$(SWEEP_MISS)/%.log); then \
	  echo "a bench with its sweeps off their aim passed"; exit 1; fi
	grep 'the second main resets did not fall across the reload handshake ([0-9]* before its request, 0 after, 0 after the reload)' \
	  $(SWEEP_MISS)/sweep_miss.log
	grep 'main_reset: an apply in progress at 0 of [0-9]* and a snapshot at 0 of' $(SWEEP_MISS)/sweep_miss.log
	grep 'the shortest main resets did not cross the apply and snapshot handshakes' $(SWEEP_MISS)/sweep_miss.log
	grep 'ring resets at edges 1 to 3 of a snapshot of [0-9]* cycles do not run from inside it to its end' $(SWEEP_MISS)/sweep_miss.log
	grep 'did not cross its acknowledge ([0-9]* sent the defaults again, 0 completed)' $(SWEEP_MISS)/sweep_miss.log
	grep 'the applies of C did not cross the start of window two (0 rounds with C' $(SWEEP_MISS)/sweep_miss.log
	grep 'the copies of C did not cross the start of window two ([0-9]* rounds with C, 0 with B)' $(SWEEP_MISS)/sweep_miss.log
	grep 'both resets at the first 8 ring_clk edges of an apply and a snapshot.* do not stay within them' $(SWEEP_MISS)/sweep_miss.log
	grep 'test_mode_main: an apply in progress at 0 of [0-9]* and a snapshot at 0 of' $(SWEEP_MISS)/sweep_miss.log
	grep 'the main resets under test_mode did not cross the apply and snapshot handshakes' $(SWEEP_MISS)/sweep_miss.log
	grep 'the second main resets did not fall across the reload handshake (0 before its request, 0 after' \
	  $(SWEEP_MISS)/sweep_other.log
	grep 'main_reset: an apply in progress at \([0-9]*\) of \1 and a snapshot at \([0-9]*\) of \2 ' $(SWEEP_MISS)/sweep_other.log
	grep 'ring resets at edges 8 to 8 of a snapshot of [0-9]* cycles do not run from inside it to its end' $(SWEEP_MISS)/sweep_other.log
	grep 'did not cross its acknowledge (0 sent the defaults again' $(SWEEP_MISS)/sweep_other.log
	grep 'the applies of C did not cross the start of window two ([0-9]* rounds with C, 0 with B)' $(SWEEP_MISS)/sweep_other.log
	grep 'test_mode_main: an apply in progress at \([0-9]*\) of \1 and a snapshot at \([0-9]*\) of \2 ' $(SWEEP_MISS)/sweep_other.log
	grep 'clk cycles into the round did not meet window two before its start' $(SWEEP_MISS)/crossing_high.log
	grep 'the copies of C did not cross the start of window two (0 rounds with C' $(SWEEP_MISS)/crossing_high.log
	grep 'clk cycles into the round did not come after the start of window two' $(SWEEP_MISS)/crossing_low.log
	grep 'window two cut with neither B nor C' $(SWEEP_MISS)/search_fault.log
	grep 'set B still applying [0-9]* ring_clk cycles after its command' $(SWEEP_MISS)/search_fault.log
	@echo "the sweeps off their aim failed as they should"

# unit testbenches of the lane and the kinematics, against the formulas, and
# of the candidate FIFO against a scoreboard
.PHONY: unit unit-lane unit-kin unit-cand-fifo
unit: unit-lane unit-kin unit-cand-fifo

# The units' clock gates take the kit's cell model.
UNIT_GATE := rtl/kdf_clock_gate.sv $(CELLS)/verilog/sg13g2_stdcell.v $(CELLS)/verilog/sg13g2_udp.v

unit-lane: SIM_TOP := kdf_lane_tb
unit-lane:
	$(SIM_RUN) rtl/kdf_pkg.sv rtl/kdf_lane.sv $(UNIT_GATE) tb/unit/kdf_lane_tb.sv +seed=1

unit-kin: SIM_TOP := kdf_kin_tb
unit-kin:
	$(SIM_RUN) rtl/kdf_pkg.sv rtl/kdf_kin.sv $(UNIT_GATE) tb/unit/kdf_kin_tb.sv +seed=1

# the candidate FIFO at two lanes, with the kit's model of its macro
CAND_FIFO_RTL ?= rtl/kdf_cand_fifo.sv
CAND_FIFO_LOG ?= build/unit/cand_fifo.log
unit-cand-fifo: SIM_TOP := kdf_cand_fifo_tb
unit-cand-fifo:
	mkdir -p $(dir $(CAND_FIFO_LOG))
	$(SIM_RUN) rtl/kdf_pkg.sv rtl/kdf_sram_2p.sv $(CAND_FIFO_RTL) $(UNIT_GATE) \
	  $(SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  tb/unit/kdf_cand_fifo_tb.sv +seed=1 2>&1 | tee $(CAND_FIFO_LOG)
	grep -q '^CAND FIFO PASS' $(CAND_FIFO_LOG)

# function checks of the sign-off: lock, design, bench, coverage and mutants
# sign-off's function checks at the current release's level, the speed
# grade at 6.667 ns
.PHONY: function
function:
	signoff run signoff/$(TOP)150.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/function

# Sign-off's bench on the rtl at other clk periods, ring_clk at its own, each
# from a copy of the design file with only the clk period changed, and the
# reset and scan benches at the periods of the mission modes on this layout's
# netlist. A failing period leaves the others run, and make fails at the end.
BENCH_PERIODS ?= 6.25 6.667 7.27 8.0
NETLIST_PERIODS ?= 6.667 7.27
PERIODS_DIR := build/periods

.PHONY: bench-periods netlist-periods periods
periods: bench-periods netlist-periods

bench-periods: design.json scripts/design_period.py signoff/kdf_period.toml
	mkdir -p $(PERIODS_DIR)
	failed=""; \
	for period in $(BENCH_PERIODS); do \
	  python3 scripts/design_period.py design.json --clock clk --period-ns $$period \
	    -o $(PERIODS_DIR)/design_$$period.json; \
	  signoff run signoff/kdf_period.toml -D period=$$period --only design,bench -j $(THREADS) \
	    --out build/signoff/period_$$period || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed at clk periods:$$failed ns"; exit 1; fi
	@echo "the bench passed at clk periods of $(BENCH_PERIODS) ns"

netlist-periods: $(B)/placed.def
	failed=""; \
	for period in $(NETLIST_PERIODS); do \
	  $(MAKE) BENCH_PERIOD=$$period reset-x reset-x-bad scan-shift scan-shift-bad || failed="$$failed $$period"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset or scan bench failed at clk periods:$$failed ns"; exit 1; fi
	@echo "the reset and scan benches passed at clk periods of $(NETLIST_PERIODS) ns"

# both revisions from a clean build to GDS, their sign-off and their own
# checks
.PHONY: signoff own-checks
own-checks: check-floorplan check-floorplan-bad flow-check check-layout-bad equiv spares-check spares-bad \
  scan-shift scan-shift-bad reset-x reset-x-bad clock-tree clock-tree-bad latency latency-bad \
  stage-abort-bad test-mode-bad sweep-miss-bad unit

# The own checks of release 2.2's levels, which its tag runs with its sign-off.
# SIGNOFF_FLAGS passes --record or --release to both sign-off runs; the two
# runs go one after the other, and the views come after them, because their
# checks read the parasitics of both.
SIGNOFF_FLAGS ?=
OWN_CHECKS_2 := check-floorplan check-floorplan-bad flow-check check-layout-bad equiv spares-check spares-bad \
  spares-leaves spares-leaves-bad spares-reach spares-reach-bad pins-same pins-same-bad \
  gates-test-enable gates-test-enable-bad scan-shift scan-shift-bad reset-x reset-x-bad clock-tree \
  clock-tree-bad latency latency-bad stage-abort-bad test-mode-bad sweep-miss-bad unit lockstep lockstep-bad \
  fix-mutants recover-bad balance-bad access-bad spares-moved-bad route-check-bad route-rerun-bad route-left-bad

# Release 3.0 signs off the speed grade and its interface revision. Release
# 2.2's layouts are rebuilt first and must equal their checksums, because
# the speed grade starts from its routed base and sign-off holds it to that
# base's outline, pins and pin order; the checks of the placed layout are
# those of that start. A failure of one step leaves the others built and
# judged, and make fails at the end if anything failed.
OWN_CHECKS_START := check-floorplan check-floorplan-bad flow-check check-layout-bad equiv spares-placed spares-bad \
  recover-bad balance-bad access-bad route-check-bad route-rerun-bad route-left-bad
OWN_CHECKS_150 := spares-check spares-moved-bad spares-leaves spares-leaves-bad spares-reach spares-reach-bad \
  spares-same spares-same-bad macro-capture macro-capture-bad pins-same pins-same-bad \
  gates-test-enable gates-test-enable-bad scan-shift scan-shift-bad reset-x reset-x-bad clock-tree \
  clock-tree-bad latency latency-bad stage-abort-bad test-mode-bad sweep-miss-bad unit lockstep lockstep-bad \
  fix-mutants speed-bad two-lanes two-lanes-bad equiv-final equiv-final-north

signoff: release-2-2
	failed=""; \
	$(MAKE) -k LAYOUT=kdf2 $(OWN_CHECKS_START) || failed="$$failed start-checks"; \
	if $(MAKE) LAYOUT=kdf150 build/kdf150/final.gds north; then \
	  $(MAKE) -k LAYOUT=kdf150 $(OWN_CHECKS_150) north-checks || failed="$$failed own-checks"; \
	  signoff run signoff/$(TOP)150.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)150 \
	    || failed="$$failed $(TOP)150"; \
	  signoff run signoff/$(TOP)150_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)150_eco \
	    || failed="$$failed $(TOP)150_eco"; \
	  $(MAKE) -k LAYOUT=kdf150 views views-bad views-arcs views-arcs-bad || failed="$$failed views"; \
	  $(MAKE) -k LAYOUT=kdf150 clock-signoff clock-signoff-bad || failed="$$failed clock-signoff"; \
	  $(MAKE) -k LAYOUT=kdf150 clock-signoff CLOCK_SIGNOFF_REVISION=north150 || failed="$$failed north-clock-signoff"; \
	else \
	  failed="$$failed layout"; \
	fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Release 2.2 rebuilt from committed files: both layouts of the second base
# must equal its checksums. Its RTL is the RTL as it stands, since release
# 3.0 changes none.
.PHONY: release-2-2
release-2-2:
	$(MAKE) LAYOUT=kdf2 build/kdf2/final.gds north
	sha256sum -c runs/release_2_2.sha256

# sign-off's early checks of every level that this Makefile builds, on the
# placed layouts: the first base and its changes on the first base's, the
# second base, the speed grade and their revisions on the second base's,
# from which the speed grade is repaired
.PHONY: early-levels
EARLY_LEVELS_1 := $(TOP) $(TOP)_eco $(TOP)_fix $(TOP)_eco_fix
EARLY_LEVELS_2 := $(TOP)2 $(TOP)2_eco $(TOP)150 $(TOP)150_eco
early-levels:
	$(MAKE) build/$(TOP)/placed.def
	$(MAKE) LAYOUT=kdf2 build/kdf2/placed.def
	failed=""; \
	for level in $(EARLY_LEVELS_1); do \
	  signoff run signoff/$$level.toml --early build/$(TOP)/placed.def --out build/signoff/early_$$level \
	    || failed="$$failed $$level"; done; \
	for level in $(EARLY_LEVELS_2); do \
	  signoff run signoff/$$level.toml --early build/kdf2/placed.def --out build/signoff/early_$$level \
	    || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "early checks failed:$$failed"; exit 1; fi

# hand-off views for the chip top, one set for each revision, from its final
# layout; release 1.2 hands off the two changed revisions
REVISIONS ?= base_fix north_fix
.PHONY: views $(REVISIONS:%=views-%) views-bad views-arcs $(REVISIONS:%=views-arcs-%) views-arcs-bad

VIEWS_DIR ?= $(B)/views
VIEW_CORNERS := slow typ fast

# Sign-off times the cells with the flow platform's copies of the kit's
# Liberty files, an older release that puts the interface arcs up to 0.11 ns
# away from the kit's own, so the models are written with those copies.
VIEW_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_LIBS_slow = $(VIEW_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
VIEW_LIBS_typ = $(VIEW_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(VIEW_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)

# the base, the interface revision that the ECO builds from it, and both
# after the metal change of release 1.2
VIEW_SOURCE_base ?= $(B)
VIEW_SOURCE_north ?= build/kdf_north
VIEW_SOURCE_base_fix ?= build/kdf_fix
VIEW_SOURCE_north_fix ?= build/kdf_north_fix
VIEW_SPARE_PLAN ?= $(B)/spares.txt
VIEW_MISSION_base := func
VIEW_MISSION_north := func_north
VIEW_MISSION_base_fix := func
VIEW_MISSION_north_fix := func_north
VIEW_SDC_base ?= $(SDC_FUNC)
VIEW_SDC_north ?= constraints/kdf_func_north.sdc
VIEW_SDC_base_fix ?= $(SDC_FUNC)
VIEW_SDC_north_fix ?= constraints/kdf_func_north.sdc
VIEW_EDGE_base_fix := base
VIEW_EDGE_north_fix := north
VIEW_SOURCE_base2 ?= build/kdf2
VIEW_SOURCE_north2 ?= build/kdf2_north
VIEW_MISSION_base2 := func
VIEW_MISSION_north2 := func_north
VIEW_SDC_base2 ?= $(SDC_FUNC)
VIEW_SDC_north2 ?= constraints/kdf_func_north.sdc
VIEW_EDGE_base2 := base
VIEW_EDGE_north2 := north
VIEW_SOURCE_base150 ?= build/kdf150
VIEW_SOURCE_north150 ?= build/kdf150_north
VIEW_MISSION_base150 := func
VIEW_MISSION_north150 := func_north
VIEW_SDC_base150 ?= constraints/kdf150_func.sdc
VIEW_SDC_north150 ?= constraints/kdf150_func_north.sdc
VIEW_EDGE_base150 := base
VIEW_EDGE_north150 := north
VIEW_START_base_fix := $(B)
VIEW_START_north_fix := build/kdf_north
$(foreach revision,base north base_fix north_fix base2 north2 base150 north150,$(eval VIEW_DATABASE_$(revision) ?= \
  $(VIEW_SOURCE_$(revision))/12_final.odb) $(eval VIEW_EDGE_$(revision) ?= $(revision)))
VIEW_MODE_SDC_shift = $(SDC_SHIFT)

# Each corner's parasitics are those that sign-off times. It extracts the
# final DEF in OpenROAD with the kit's rules, whose one nominal model holds no
# via resistance, so the cut layers keep the technology LEF's. It then scales
# every capacitance by RC_SCALE_SLOW at the slow corner and RC_SCALE_FAST at
# the fast one. The router's own extraction is not used, because it gave up
# to twice sign-off's capacitance on single nets and a sixth of its
# resistance on the median net.
VIEW_EXTRACT_RUN = openroad -threads $(THREADS) -no_init -no_splash -exit
VIEW_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_RC_MODEL := 0
VIEW_RC_SCALE_slow = $(RC_SCALE_SLOW)
VIEW_RC_SCALE_typ = 1.0
VIEW_RC_SCALE_fast = $(RC_SCALE_FAST)

VIEW_CHECK = python3 scripts/views_check.py --top $(TOP)

# libraries and parasitics of every corner, for a session of one revision
view_corners = VIEW_CORNERS='$(VIEW_CORNERS)' $(foreach corner,$(VIEW_CORNERS), \
  VIEW_LIBS_$(corner)='$(VIEW_LIBS_$(corner))' VIEW_SPEF_$(corner)=$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)

views: $(REVISIONS:%=views-%)

# The views are made from the final layout as it stands and never start the
# layout again. They name its files by their absolute paths, which the rules
# above do not make, so a missing file stops make with no rule to make it.
define view_rules
VIEW_MODE_SDC_$(VIEW_MISSION_$(1)) = $(VIEW_SDC_$(1))

views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/$(TOP),.gds .v _pg.v .lef $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_CORNERS:%=_%.lib) _$(VIEW_MISSION_$(1)).sdc _shift.sdc _pins.txt _spares.txt)

$(VIEWS_DIR)/$(1)/work:
	mkdir -p $$@

# Every session reads copies of the constraints, so that a mission mode kept
# outside constraints/ still finds the files that it sources. The timing
# models read copies without the input drivers, because a model would count
# the clock port's driver into every arc.
$(VIEWS_DIR)/$(1)/work/constraints.done: $(sort $(wildcard constraints/*.sdc) $(VIEW_SDC_$(1))) \
  | $(VIEWS_DIR)/$(1)/work
	rm -rf $$(@D)/mode $$(@D)/model
	mkdir -p $$(@D)/mode $$(@D)/model
	cp $$^ $$(@D)/mode/
	cp $$^ $$(@D)/model/
	sed -i '/^[[:space:]]*set_driving_cell/d' $$(@D)/model/*.sdc
	@if grep -n set_driving_cell $$(@D)/model/*.sdc; then echo "a model's constraints still set a driver"; exit 1; fi
	touch $$@

$(VIEWS_DIR)/$(1)/$(TOP).lef: $(abspath $(VIEW_DATABASE_$(1))) flow/views.tcl scripts/views_check.py \
  | $(VIEWS_DIR)/$(1)/work
	VIEW=abstract VIEW_OUT=$$@ VIEW_CORNERS= VIEW_DATABASE=$$< \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/work/abstract.log flow/views.tcl
	$(VIEW_CHECK) $$@

$(VIEWS_DIR)/$(1)/$(TOP)_pg.v: $(abspath $(VIEW_DATABASE_$(1))) flow/views.tcl scripts/views_check.py \
  | $(VIEWS_DIR)/$(1)/work
	VIEW=netlist VIEW_OUT=$$@ VIEW_CORNERS= VIEW_DATABASE=$$< \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/work/netlist.log flow/views.tcl
	$(VIEW_CHECK) $$@ --supplies VDD VSS

# parasitics, one corner a session
$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(1)/$(TOP)_%.spef): $(VIEWS_DIR)/$(1)/$(TOP)_%.spef: \
  $(abspath $(VIEW_SOURCE_$(1))/final.def) flow/views_parasitics.tcl scripts/views_check.py | $(VIEWS_DIR)/$(1)/work
	VIEW_OUT=$$@ VIEW_DEF=$$< VIEW_RC_RULES=$(VIEW_RC_RULES) VIEW_RC_MODEL=$(VIEW_RC_MODEL) \
	  VIEW_RC_SCALE=$$(VIEW_RC_SCALE_$$*) \
	  $(VIEW_EXTRACT_RUN) -log $(VIEWS_DIR)/$(1)/work/parasitics_$$*.log flow/views_parasitics.tcl
	$(VIEW_CHECK) $$@

# timing models, one corner a session on that corner's parasitics
$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(1)/$(TOP)_%.lib): $(VIEWS_DIR)/$(1)/$(TOP)_%.lib: \
  $(abspath $(VIEW_DATABASE_$(1))) $(VIEWS_DIR)/$(1)/$(TOP)_%.spef $(VIEWS_DIR)/$(1)/work/constraints.done \
  flow/views.tcl scripts/views_check.py
	VIEW=model VIEW_OUT=$$@ VIEW_SDC=$(VIEWS_DIR)/$(1)/work/model/$(notdir $(VIEW_SDC_$(1))) \
	  VIEW_CORNERS=$$* VIEW_LIBS_$$*='$$(VIEW_LIBS_$$*)' VIEW_SPEF_$$*=$(VIEWS_DIR)/$(1)/$(TOP)_$$*.spef \
	  VIEW_DATABASE=$$< $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/work/model_$$*.log flow/views.tcl
	$$(call check_stage_log,$(VIEWS_DIR)/$(1)/work/model_$$*.log)
	$(VIEW_CHECK) $$@ --corner $$* --corner-lib $$(firstword $$(VIEW_LIBS_$$*))

# The constraints of each mode are written as the router read them, with
# every name resolved on the final netlist and the port budgets tied to one
# register of this layout near the mean clock arrival at every corner. The
# writer's comments name the Liberty files, and its input driver names the
# slow library, so both are taken out and the file reads at any corner. The
# file is then read back on the delivered netlist and parasitics alone.
$(addprefix $(VIEWS_DIR)/$(1)/$(TOP)_,$(VIEW_MISSION_$(1)).sdc shift.sdc): $(VIEWS_DIR)/$(1)/$(TOP)_%.sdc: \
  $(abspath $(VIEW_DATABASE_$(1))) $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(1)/$(TOP)_%.spef) \
  $(VIEWS_DIR)/$(1)/$(TOP).v $(VIEWS_DIR)/$(1)/work/constraints.done flow/views.tcl scripts/views_check.py
	VIEW=constraints VIEW_OUT=$$@ VIEW_SDC=$(VIEWS_DIR)/$(1)/work/mode/$$(notdir $$(VIEW_MODE_SDC_$$*)) \
	  $(call view_corners,$(1)) VIEW_DATABASE=$$< \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/work/constraints_$$*.log flow/views.tcl
	$$(call check_stage_log,$(VIEWS_DIR)/$(1)/work/constraints_$$*.log)
	sed -i -e '/^#/d' -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $$@
	sed -i '1i # $(TOP) in mode $$*, revision $(1), with the names of its routed layout' $$@
	$(VIEW_CHECK) $$@ --kit-libs $(sort $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner))))
	VIEW=reread VIEW_OUT=$(VIEWS_DIR)/$(1)/work/reread_$$*.txt VIEW_SDC=$$@ VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(TOP).v \
	  $(call view_corners,$(1)) $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/work/reread_$$*.log flow/views.tcl
	$$(call check_stage_log,$(VIEWS_DIR)/$(1)/work/reread_$$*.log)

# The final netlist is already written without fill cells.
$(VIEWS_DIR)/$(1)/$(TOP).v: $(abspath $(VIEW_SOURCE_$(1))/final.v) scripts/views_check.py | $(VIEWS_DIR)/$(1)/work
	cp $$< $$@
	$(VIEW_CHECK) $$@

$(VIEWS_DIR)/$(1)/$(TOP).gds: $(abspath $(VIEW_SOURCE_$(1))/final.gds) scripts/views_check.py | $(VIEWS_DIR)/$(1)/work
	cp $$< $$@
	$(VIEW_CHECK) $$@

$(VIEWS_DIR)/$(1)/$(TOP)_pins.txt: $(abspath $(VIEW_SOURCE_$(1))/final.def) scripts/pin_order.py \
  scripts/views_check.py | $(VIEWS_DIR)/$(1)/work
	python3 scripts/pin_order.py --revision $(VIEW_EDGE_$(1)) $$< $$@
	$(VIEW_CHECK) $$@

# The spare list is written by the spare check, against the base's plan,
# which both revisions share. For a changed revision it says which spares
# the change used and which are left.
$(VIEWS_DIR)/$(1)/$(TOP)_spares.txt: $(abspath $(VIEW_SOURCE_$(1))/final.def) $(abspath $(VIEW_SPARE_PLAN)) \
  scripts/spares_check.py | $(VIEWS_DIR)/$(1)/work
	$(SPARES_CHECK) --plan $(VIEW_SPARE_PLAN) --def $$< --list $$@ \
	  $(if $(VIEW_START_$(1)),--same-as $(VIEW_START_$(1))/final.def --used $(FIX_EDITS)) \
	  > $(VIEWS_DIR)/$(1)/work/spares.log
endef

$(foreach revision,$(REVISIONS),$(eval $(call view_rules,$(revision))))

# The checks of the views on copies of the checked revision's: constraints that source a
# file by its path and name a library, constraints that name a missing pin, a
# slow timing model given as the fast one, a netlist with one cell off VSS
# and an empty netlist must each fail.
VIEW_CHECKED ?= base_fix
VIEWS_BAD = $(VIEWS_DIR)/$(VIEW_CHECKED)/work/bad
VIEWS_BAD_LIBRARY = $(basename $(notdir $(firstword $(LIB_SLOW))))

views-bad: views-$(VIEW_CHECKED)
	mkdir -p $(VIEWS_BAD)
	sed -e '1a source /opt/signoff/sdc.tcl' \
	  -e 's/^set_driving_cell /&-library $(VIEWS_BAD_LIBRARY) /' \
	  $(VIEWS_DIR)/$(VIEW_CHECKED)/$(TOP)_$(VIEW_MISSION_$(VIEW_CHECKED)).sdc > $(VIEWS_BAD)/$(TOP)_$(VIEW_MISSION_$(VIEW_CHECKED)).sdc
	sed '0,/get_pins {/s//&missing_/' $(VIEWS_DIR)/$(VIEW_CHECKED)/$(TOP)_$(VIEW_MISSION_$(VIEW_CHECKED)).sdc > $(VIEWS_BAD)/missing_pin.sdc
	if VIEW=reread VIEW_OUT=$(VIEWS_BAD)/reread.txt VIEW_SDC=$(VIEWS_BAD)/missing_pin.sdc \
	  VIEW_NETLIST=$(VIEWS_DIR)/$(VIEW_CHECKED)/$(TOP).v $(call view_corners,$(VIEW_CHECKED)) \
	  $(PNR_RUN) -log $(VIEWS_BAD)/reread.log flow/views.tcl > /dev/null; then \
	  echo "the missing pin passed"; exit 1; fi
	cp $(VIEWS_DIR)/$(VIEW_CHECKED)/$(TOP)_slow.lib $(VIEWS_BAD)/$(TOP)_fast.lib
	sed '0,/\.VSS(VSS)/s//.VSS()/' $(VIEWS_DIR)/$(VIEW_CHECKED)/$(TOP)_pg.v > $(VIEWS_BAD)/$(TOP)_pg.v
	: > $(VIEWS_BAD)/$(TOP).v
	if $(VIEW_CHECK) $(VIEWS_BAD)/$(TOP)_$(VIEW_MISSION_$(VIEW_CHECKED)).sdc --kit-libs $(LIB_SLOW) \
	  > $(VIEWS_BAD)/sdc.log; then echo "the bad constraints passed"; exit 1; fi
	if $(VIEW_CHECK) $(VIEWS_BAD)/$(TOP)_fast.lib --corner fast --corner-lib $(firstword $(LIB_FAST)) \
	  > $(VIEWS_BAD)/lib.log; then echo "the slow model passed as the fast one"; exit 1; fi
	if $(VIEW_CHECK) $(VIEWS_BAD)/$(TOP)_pg.v --supplies VDD VSS > $(VIEWS_BAD)/pg.log; then \
	  echo "the cell off VSS passed"; exit 1; fi
	if $(VIEW_CHECK) $(VIEWS_BAD)/$(TOP).v > $(VIEWS_BAD)/empty.log; then \
	  echo "the empty netlist passed"; exit 1; fi
	cat $(VIEWS_BAD)/sdc.log $(VIEWS_BAD)/lib.log $(VIEWS_BAD)/pg.log $(VIEWS_BAD)/empty.log
	grep -q 'line 2 runs source' $(VIEWS_BAD)/sdc.log
	grep -q 'names the path /opt/signoff/sdc.tcl' $(VIEWS_BAD)/sdc.log
	grep -q 'names a library by -library' $(VIEWS_BAD)/sdc.log
	grep -q 'names the library $(VIEWS_BAD_LIBRARY)' $(VIEWS_BAD)/sdc.log
	grep -q 'library $(TOP)_slow is not $(TOP)_fast' $(VIEWS_BAD)/lib.log
	grep -q "nom_temperature 125.0 is not the fast corner's -40" $(VIEWS_BAD)/lib.log
	grep -q 'is off VSS' $(VIEWS_BAD)/pg.log
	grep -q 'is empty' $(VIEWS_BAD)/empty.log
	grep -E '$(PNR_NO_MATCH)' $(VIEWS_BAD)/reread.log
	@echo "the bad views failed as they should"

# Each corner's model against sign-off's timing of the same layout, path by
# path for every port group, and its parasitics against sign-off's net by net
# (integration notes, section Views). The output arcs get the constraints' 5%
# derate, as the chip top gives them. The views of both revisions came within
# 7.3 ps of the timed paths, and capacitance 12% off moved 13 of the 14 paths
# by 15 ps or more.
VIEW_SIGNOFF_base ?= build/signoff/$(TOP)/parasitics
VIEW_SIGNOFF_north ?= build/signoff/$(TOP)_eco/parasitics
VIEW_SIGNOFF_base_fix ?= build/signoff/$(TOP)_fix/parasitics
VIEW_SIGNOFF_north_fix ?= build/signoff/$(TOP)_eco_fix/parasitics
VIEW_SIGNOFF_base2 ?= build/signoff/$(TOP)2/parasitics
VIEW_SIGNOFF_north2 ?= build/signoff/$(TOP)2_eco/parasitics
VIEW_SIGNOFF_base150 ?= build/signoff/$(TOP)150/parasitics
VIEW_SIGNOFF_north150 ?= build/signoff/$(TOP)150_eco/parasitics
VIEW_SIGNOFF_CORNER_slow := slow_1p08V_125C
VIEW_SIGNOFF_CORNER_typ := typ_1p20V_25C
VIEW_SIGNOFF_CORNER_fast := fast_1p32V_m40C
VIEW_ARCS_TOLERANCE := 12
VIEW_ARCS = python3 scripts/views_arcs.py --tolerance $(VIEW_ARCS_TOLERANCE) --derates 0.95 1.05

views-arcs: $(REVISIONS:%=views-arcs-%)

define view_arcs_rules
views-arcs-$(1): $(VIEWS_DIR)/$(1)/work/arcs_$(2).log

$(VIEWS_DIR)/$(1)/work/arcs_$(2).log: $(VIEWS_DIR)/$(1)/$(TOP)_$(2).lib $(VIEWS_DIR)/$(1)/$(TOP)_$(2).spef \
  $(VIEWS_DIR)/$(1)/$(TOP).v $(abspath $(VIEW_SIGNOFF_$(1))/$(VIEW_SIGNOFF_CORNER_$(2)).spef) $(VIEW_SDC_$(1)) \
  scripts/views_arcs.tcl scripts/views_arcs.py
	ARCS_LIBS='$(VIEW_LIBS_$(2))' ARCS_NETLIST=$(VIEWS_DIR)/$(1)/$(TOP).v ARCS_SDC=$(VIEW_SDC_$(1)) \
	  ARCS_SPEF=$(abspath $(VIEW_SIGNOFF_$(1))/$(VIEW_SIGNOFF_CORNER_$(2)).spef) \
	  ARCS_OUT=$(VIEWS_DIR)/$(1)/work/arcs/$(2) \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/work/arcs_$(2)_timing.log scripts/views_arcs.tcl
	$$(call check_stage_log,$(VIEWS_DIR)/$(1)/work/arcs_$(2)_timing.log)
	$(VIEW_ARCS) --label '$(1) $(2)' --liberty $(VIEWS_DIR)/$(1)/$(TOP)_$(2).lib \
	  --paths $(VIEWS_DIR)/$(1)/work/arcs/$(2) --spef $(VIEWS_DIR)/$(1)/$(TOP)_$(2).spef \
	  $(abspath $(VIEW_SIGNOFF_$(1))/$(VIEW_SIGNOFF_CORNER_$(2)).spef) | tee $$@
endef

$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call view_arcs_rules,$(revision),$(corner)))))

# The checked revision's slow parasitics and model, made again from the unscaled
# extraction, must fail against sign-off's slow corner.
VIEWS_ARCS_BAD = $(VIEWS_DIR)/$(VIEW_CHECKED)/work/arcs_bad
VIEWS_ARCS_BAD_SPEF = $(abspath $(VIEW_SIGNOFF_$(VIEW_CHECKED))/$(VIEW_SIGNOFF_CORNER_slow).spef)

views-arcs-bad: $(VIEWS_DIR)/$(VIEW_CHECKED)/work/arcs_slow.log
	$(MAKE) $(VIEWS_ARCS_BAD)/$(VIEW_CHECKED)/$(TOP)_slow.lib VIEWS_DIR=$(VIEWS_ARCS_BAD) VIEW_RC_SCALE_slow=1.0
	if $(VIEW_ARCS) --label '$(VIEW_CHECKED) slow' --liberty $(VIEWS_ARCS_BAD)/$(VIEW_CHECKED)/$(TOP)_slow.lib \
	  --paths $(VIEWS_DIR)/$(VIEW_CHECKED)/work/arcs/slow --spef $(VIEWS_ARCS_BAD)/$(VIEW_CHECKED)/$(TOP)_slow.spef \
	  $(VIEWS_ARCS_BAD_SPEF) > $(VIEWS_ARCS_BAD)/arcs_slow.log; then \
	  echo "the unscaled slow view passed"; exit 1; fi
	cat $(VIEWS_ARCS_BAD)/arcs_slow.log
	grep -q 'FAIL net .* pF, sign-off .* pF' $(VIEWS_ARCS_BAD)/arcs_slow.log
	grep -q 'FAIL tp_outputs max at .*, over $(VIEW_ARCS_TOLERANCE)$$' $(VIEWS_ARCS_BAD)/arcs_slow.log
	grep -q 'FAIL bt_inputs min at .*, over $(VIEW_ARCS_TOLERANCE)$$' $(VIEWS_ARCS_BAD)/arcs_slow.log
	@echo "the unscaled slow view failed as it should"

# ECO on a routed database: repair with the clock tree held, then legalize
# and route again only what changed
.PHONY: eco-fix eco-fix-planted eco-fix-bad

ECO_DATABASE ?= $(B)/12_final.odb
ECO_SPEF ?= $(B)/final.spef
ECO_DIR ?= $(B)/eco
ECO_EDITS ?=
# Setup is repaired 50 ps past its check, for what the new routes add. Hold
# is repaired only where it misses, to 30 ps past its check, so that ends
# that meet it get no new cells.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.03
export ECO_DATABASE ECO_SPEF ECO_DIR ECO_EDITS ECO_SETUP_MARGIN ECO_HOLD_MARGIN

eco-fix:
	mkdir -p $(ECO_DIR)
	$(PNR_RUN) -log $(ECO_DIR)/eco_fix.log flow/eco_fix.tcl
	$(call check_stage_log,$(ECO_DIR)/eco_fix.log)
	cat $(ECO_DIR)/eco_fix.txt

# A copy of the layout with weakened cells on the worst setup paths and fast
# buffers in place of delay cells on hold paths must come out of the ECO met.
ECO_TEST_DIR ?= $(B)/eco_test

eco-fix-planted: tests/cases/eco_plant.tcl
	mkdir -p $(ECO_TEST_DIR)
	ECO_PLANTED=$(ECO_TEST_DIR)/planted $(PNR_RUN) -log $(ECO_TEST_DIR)/plant.log tests/cases/eco_plant.tcl
	$(MAKE) eco-fix ECO_DATABASE=$(ECO_TEST_DIR)/planted.odb ECO_SPEF=$(ECO_TEST_DIR)/planted.spef \
	  ECO_DIR=$(ECO_TEST_DIR)/fixed ECO_EDITS=
	grep -Eq '^setup WNS, slow \(ns\) +-' $(ECO_TEST_DIR)/fixed/eco_fix.txt
	grep -Eq '^hold WNS, fast \(ns\) +-' $(ECO_TEST_DIR)/fixed/eco_fix.txt
	grep -q 'clock tree: unchanged' $(ECO_TEST_DIR)/fixed/eco_fix.txt
	grep -q 'router markers: 0' $(ECO_TEST_DIR)/fixed/eco_fix.txt
	@echo "the planted violations were repaired"

# edits that resize a clock buffer and bound a lane path far below its delay
eco-fix-bad: tests/cases/eco_bad_edit.tcl
	mkdir -p $(ECO_TEST_DIR)
	if $(MAKE) eco-fix ECO_DIR=$(ECO_TEST_DIR)/bad ECO_EDITS=tests/cases/eco_bad_edit.tcl; then \
	  echo "the bad edits passed"; exit 1; fi
	grep -q 'the clock tree changed' $(ECO_TEST_DIR)/bad/eco_fix.log
	grep -Eq 'setup WNS, slow \(ns\) -' $(ECO_TEST_DIR)/bad/eco_fix.log
	@echo "the bad edits failed as they should"

# interface revision
# The ECO stage works on copies of the base's routed files, which make builds
# first when their inputs change. NORTH_BASE points the revision at another
# base folder, whose files are then taken as they stand.
.PHONY: north north-checks north-pins north-pins-bad north-spares north-clock-tree-bad north-netlist-checks \
  north-stage-bad

NORTH_BASE ?= $(B)
NORTH_DIR ?= build/kdf_north
NORTH_START := $(NORTH_DIR)/start
NORTH_SDC ?= constraints/kdf_func_north.sdc
export NORTH_MAX_CHANGES := 1500

north: $(NORTH_DIR)/final.gds

$(NORTH_START)/12_final.odb $(NORTH_START)/final.spef &: $(NORTH_BASE)/final.def
	mkdir -p $(NORTH_START)
	cp $(NORTH_BASE)/12_final.odb $(NORTH_BASE)/final.spef $(NORTH_START)/

$(NORTH_DIR)/final.def: $(NORTH_START)/12_final.odb $(NORTH_START)/final.spef flow/eco_north.tcl flow/eco_report.tcl \
  $(NORTH_SDC) $(LAYOUT_SDC) $(STAGE_TCL) $(wildcard $(PNR_HOOKS)/eco_fix.tcl)
	NORTH_DATABASE=$(NORTH_START)/12_final.odb NORTH_SPEF=$(NORTH_START)/final.spef \
	  NORTH_DIR=$(NORTH_DIR) SDC_FUNC=$(NORTH_SDC) \
	  $(PNR_RUN) -log $(NORTH_DIR)/eco_north.log flow/eco_north.tcl
	$(call check_stage_log,$(NORTH_DIR)/eco_north.log)
	cat $(NORTH_DIR)/eco_north.txt

$(NORTH_DIR)/final.gds: $(NORTH_DIR)/final.def flow/gds.py
	python3 flow/gds.py $< $@ --tech $(KLAYOUT_TECH) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --top $(TOP) \
	  --pin-datatype $(GDS_PIN_DATATYPE) --drawing-datatype $(GDS_DRAWING_DATATYPE)

# The checks of the final netlist and layout are the base's, run on the
# revision's files with the base's chain list, each with its planted fault.
NORTH_CHECKS := $(NORTH_DIR)/checks
NORTH_ON := BUILD_DIR=$(NORTH_BASE) CHECKS_DIR=$(NORTH_CHECKS) CHECK_NETLIST=$(NORTH_DIR)/final.v \
  CLOCK_DATABASE=$(NORTH_DIR)/12_final.odb CLOCK_SPEF=$(NORTH_DIR)/final.spef SDC_FUNC=$(NORTH_SDC)

north-checks: north-pins north-pins-bad north-spares north-netlist-checks north-clock-tree-bad north-stage-bad

# every spare of the revision where the base placed it
north-spares: $(NORTH_DIR)/final.def
	$(SPARES_CHECK) --plan $(NORTH_BASE)/spares.txt --def $< --same-as $(NORTH_BASE)/final.def \
	  --same-as $(SPARES_SAME_AS) $(if $(SPARE_ACCESS_INPUT),--moved $(NORTH_BASE)/spares_moved.txt)

north-netlist-checks: $(NORTH_DIR)/final.def
	$(MAKE) scan-shift scan-shift-bad reset-x reset-x-bad clock-tree $(NORTH_ON)

# pin sides of the revision, with the trigger primitive port on the north edge
north-pins: $(NORTH_DIR)/final.def
	$(FLOORPLAN_CHECK) --tp-edge north --floorplan-def $(NORTH_BASE)/floorplan.def --placed-def $<

north-pins-bad: $(NORTH_DIR)/final.def tests/cases/north_pin_east.sed
	mkdir -p $(NORTH_CHECKS)
	sed -f tests/cases/north_pin_east.sed $< > $(NORTH_CHECKS)/north_pin_east.def
	if $(FLOORPLAN_CHECK) --tp-edge north --floorplan-def $(NORTH_BASE)/floorplan.def \
	  --placed-def $(NORTH_CHECKS)/north_pin_east.def > $(NORTH_CHECKS)/north_pin_east.log; then \
	  echo "the pin on the east edge passed"; exit 1; fi
	cat $(NORTH_CHECKS)/north_pin_east.log
	grep -q 'pin tp_data\[7\] .* is off its place (north edge)' $(NORTH_CHECKS)/north_pin_east.log
	@echo "the pin on the east edge failed as it should"

# The latest clk flop of a copy of the revision is moved to the core corner
# farthest from its clock leaf, its nets are routed again and the copy is
# extracted, so that the check reads the long leaf from its parasitics.
north-clock-tree-bad: $(NORTH_DIR)/final.def tests/cases/north_long_clock_leaf.tcl
	mkdir -p $(NORTH_CHECKS)
	CLOCK_DATABASE=$(NORTH_DIR)/12_final.odb CLOCK_SPEF=$(NORTH_DIR)/final.spef SDC_FUNC=$(NORTH_SDC) \
	  CLOCK_BAD_DATABASE=$(NORTH_CHECKS)/long_clock_leaf.odb CLOCK_BAD_SPEF=$(NORTH_CHECKS)/long_clock_leaf.spef \
	  $(PNR_RUN) -log $(NORTH_CHECKS)/long_clock_leaf.log tests/cases/north_long_clock_leaf.tcl
	if CLOCK_CORNER=slow CLOCK_LIBS='$(LIB_SLOW)' CLOCK_DATABASE=$(NORTH_CHECKS)/long_clock_leaf.odb \
	  CLOCK_SPEF=$(NORTH_CHECKS)/long_clock_leaf.spef SDC_FUNC=$(NORTH_SDC) \
	  $(PNR_RUN) -log $(NORTH_CHECKS)/clock_tree_bad.log scripts/clock_tree.tcl; then \
	  echo "the long clock leaf passed"; exit 1; fi
	grep -q 'FAIL clk skew .* is over' $(NORTH_CHECKS)/clock_tree_bad.log
	@echo "the long clock leaf failed as it should"

# The stage on the same base with a budget that its layout misses must run
# its repair round, and then fail on a bound of 20 changed instances.
north-stage-bad: $(NORTH_START)/12_final.odb $(NORTH_START)/final.spef tests/cases/north_tight_budget.sdc
	mkdir -p $(NORTH_CHECKS)/stage_bad
	if NORTH_DATABASE=$(NORTH_START)/12_final.odb NORTH_SPEF=$(NORTH_START)/final.spef \
	  NORTH_DIR=$(NORTH_CHECKS)/stage_bad SDC_FUNC=tests/cases/north_tight_budget.sdc NORTH_MAX_CHANGES=20 \
	  $(PNR_RUN) -log $(NORTH_CHECKS)/stage_bad/eco_north.log flow/eco_north.tcl; then \
	  echo "the stage passed over its bound"; exit 1; fi
	cat $(NORTH_CHECKS)/stage_bad/eco_north.txt
	grep -q 'repair round: run' $(NORTH_CHECKS)/stage_bad/eco_north.txt
	grep -q 'FAIL .* instances added, resized or moved, over 20' $(NORTH_CHECKS)/stage_bad/eco_north.txt
	@echo "the stage failed on its bound as it should"

# Release 1.2: the change of function on metal and via layers alone, made on
# each revision's routed layout of release 1.1 (doc/fix.rst). The start is
# built from committed files and must equal release 1.1 byte for byte.
.PHONY: release-1-1 fix-synth fix north-fix

FIX_DIR ?= build/kdf_fix
NORTH_FIX_DIR ?= build/kdf_north_fix

release-1-1: $(B)/final.gds $(NORTH_DIR)/final.gds runs/release_1_1.sha256
	sha256sum -c runs/release_1_1.sha256

# Release 1.2 rebuilt from committed files: both changed layouts, made on
# the rebuilt layouts of release 1.1, must equal its checksums.
.PHONY: release-1-2
release-1-2: release-1-1
	$(MAKE) fix-synth fix north-fix
	sha256sum -c runs/release_1_2.sha256

# the RTL of release 1.2, synthesized for sign-off's comparison of the changed netlist
fix-synth: $(FIX_DIR)/synth.v
$(FIX_DIR)/synth.v: $(RELEASE_1_2_RTL) tools/synth.tcl $(SDC_FUNC) constraints/kdf_common.sdc \
  constraints/kdf_scan_ports.sdc
	mkdir -p $(FIX_DIR)
	SYNTH_DIR=$(FIX_DIR) RTL_FILES='$(RELEASE_1_2_RTL)' $(SYNTH_RUN) 2>&1 | tee $(FIX_DIR)/synth.log
	@if grep -E '$(SYNTH_NO_MATCH)' $(FIX_DIR)/synth.log; then \
	  echo "synthesis could not apply a constraint"; rm $@; exit 1; fi

fix: $(FIX_DIR)/final.gds $(FIX_DIR)/wire.txt
north-fix: $(NORTH_FIX_DIR)/final.gds $(NORTH_FIX_DIR)/wire.txt

# One chain of steps for each revision: the edits on the start database, the
# changed nets cut back to the pins that they keep, the router on the
# changed nets with every other wire held, and the splice of its result into
# the start's wiring. The last step checks cells and clock tree against the
# start and times the result.
define fix_rules
$(2)/edited.def: $(1)/12_final.odb $(FIX_EDITS) flow/fix_edit.tcl flow/eco_report.tcl flow/common.tcl \
  flow/corners.tcl $(3) $(LAYOUT_SDC) | release-1-1
	mkdir -p $(2)
	FIX_DATABASE=$(1)/12_final.odb FIX_SPEF=$(1)/final.spef FIX_DIR=$(2) SDC_FUNC=$(3) \
	  $(PNR_RUN) -log $(2)/fix_edit.log flow/fix_edit.tcl
	$$(call check_stage_log,$(2)/fix_edit.log)

$(2)/route_input.def: $(2)/edited.def flow/fix_trim.py flow/fix_def.py
	python3 flow/fix_trim.py --def $$< --terminals $(2)/terminals.txt --lef $(TECH_LEF) \
	  --held $(FIX_HELD_LAYERS) --out $(2)/trimmed.def --route-input $$@ --stubs $(2)/stubs.txt \
	  > $(2)/fix_trim.log

$(2)/routed_changed.def: $(2)/route_input.def flow/fix_route.tcl flow/common.tcl
	FIX_DIR=$(2) $(PNR_RUN) -log $(2)/fix_route.log flow/fix_route.tcl
	$$(call check_stage_log,$(2)/fix_route.log)

$(2)/final.def: $(2)/routed_changed.def flow/fix_splice.py flow/fix_def.py flow/fix_finish.tcl \
  flow/corners.tcl $(3) $(LAYOUT_SDC)
	python3 flow/fix_splice.py --trimmed $(2)/trimmed.def --route-input $(2)/route_input.def \
	  --routed $$< --touched $(2)/touched.txt --held $(FIX_HELD_LAYERS) --out $(2)/spliced.def \
	  | tee $(2)/fix_splice.log
	cp $(2)/spliced.def $$@
	FIX_DIR=$(2) SDC_FUNC=$(3) $(PNR_RUN) -log $(2)/fix_finish.log flow/fix_finish.tcl || { rm $$@; exit 1; }
	$$(call check_stage_log,$(2)/fix_finish.log)
	cat $(2)/fix.txt

$(2)/wire.txt: $(2)/final.def flow/fix_wire.py flow/fix_def.py
	python3 flow/fix_wire.py --start $(1)/final.def --changed $$< --touched $(2)/touched.txt --out $$@

$(2)/final.gds: $(2)/final.def flow/gds.py
	python3 flow/gds.py $$< $$@ --tech $(KLAYOUT_TECH) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(GDS_FILES) --top $(TOP) \
	  --pin-datatype $(GDS_PIN_DATATYPE) --drawing-datatype $(GDS_DRAWING_DATATYPE)
endef

$(eval $(call fix_rules,$(B),$(FIX_DIR),$(SDC_FUNC)))
$(eval $(call fix_rules,$(NORTH_DIR),$(NORTH_FIX_DIR),$(NORTH_SDC)))

# own checks of both changed revisions, each with its planted faults
.PHONY: fix-checks fix-layers fix-layers-bad fix-spares north-fix-spares fix-spares-bad \
  fix-netlist-checks north-fix-netlist-checks fix-mutants

fix-checks: fix-layers fix-layers-bad fix-spares north-fix-spares fix-spares-bad fix-netlist-checks \
  north-fix-netlist-checks fix-mutants

# every layer of each changed GDS against its release 1.1 GDS
FIX_BAD_DIR = $(FIX_DIR)/checks/layers_bad
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --top $(TOP)

fix-layers: $(B)/final.gds $(FIX_DIR)/final.gds $(NORTH_DIR)/final.gds $(NORTH_FIX_DIR)/final.gds \
  scripts/gds_layers.py
	$(GDS_LAYERS) $(B)/final.gds $(FIX_DIR)/final.gds --allow $(FIX_LAYERS) --report $(FIX_DIR)/layers.txt
	$(GDS_LAYERS) $(NORTH_DIR)/final.gds $(NORTH_FIX_DIR)/final.gds --allow $(FIX_LAYERS) \
	  --report $(NORTH_FIX_DIR)/layers.txt

# The base must pass against itself, and fail once one logic cell is moved
# by a site and once a Metal4 wire is added.
fix-layers-bad: $(B)/final.gds scripts/gds_layers.py tests/cases/gds_move_cell.py tests/cases/gds_add_wire.py
	mkdir -p $(FIX_BAD_DIR)
	$(GDS_LAYERS) $(B)/final.gds $(B)/final.gds --allow $(FIX_LAYERS) --report $(FIX_BAD_DIR)/same.txt
	$(PYTHON_EXE) tests/cases/gds_move_cell.py $(B)/final.gds $(FIX_BAD_DIR)/moved.gds --top $(TOP) \
	  > $(FIX_BAD_DIR)/moved_instance.txt
	if $(GDS_LAYERS) $(B)/final.gds $(FIX_BAD_DIR)/moved.gds --allow $(FIX_LAYERS) \
	  --report $(FIX_BAD_DIR)/moved.txt > $(FIX_BAD_DIR)/moved.log; then echo "the moved cell passed"; exit 1; fi
	grep -qF "FAIL instance $$(cut -d' ' -f1 $(FIX_BAD_DIR)/moved_instance.txt) moved by 0.480,0.000 um" \
	  $(FIX_BAD_DIR)/moved.log
	$(PYTHON_EXE) tests/cases/gds_add_wire.py $(B)/final.gds $(FIX_BAD_DIR)/metal4.gds --top $(TOP) \
	  --layer 50/0 --box 714 1140 716 1140.2
	if $(GDS_LAYERS) $(B)/final.gds $(FIX_BAD_DIR)/metal4.gds --allow $(FIX_LAYERS) \
	  --report $(FIX_BAD_DIR)/metal4.txt > $(FIX_BAD_DIR)/metal4.log; then echo "the Metal4 wire passed"; exit 1; fi
	grep -q '^FAIL layer Metal4.drawing' $(FIX_BAD_DIR)/metal4.log
	@echo "the moved cell and the Metal4 wire failed as they should"

# spares of release 1.2: the used ones wired as the edit list says, every
# other one tied and unchanged from the routed start
FIX_SPARES_BAD := $(FIX_DIR)/checks/spares_bad

fix-spares: $(FIX_DIR)/final.def $(FIX_EDITS)
	$(SPARES_CHECK) --plan $(B)/spares.txt --def $< --same-as $(B)/final.def --used $(FIX_EDITS) \
	  --list $(FIX_DIR)/spares_list.txt

north-fix-spares: $(NORTH_FIX_DIR)/final.def $(FIX_EDITS)
	$(SPARES_CHECK) --plan $(NORTH_BASE)/spares.txt --def $< --same-as $(NORTH_DIR)/final.def \
	  --used $(FIX_EDITS) --list $(NORTH_FIX_DIR)/spares_list.txt

# One copy has an input of a spare that the change leaves moved off its tie,
# another has an input of a used spare back on its tie, and an edit list with
# a line that lacks its net must fail too.
fix-spares-bad: fix-spares $(FIX_DIR)/final.def tests/cases/spare_unused_moved.sed tests/cases/spare_used_retied.sed
	mkdir -p $(FIX_SPARES_BAD)
	sed -f tests/cases/spare_unused_moved.sed $(FIX_DIR)/final.def > $(FIX_SPARES_BAD)/unused_moved.def
	sed -f tests/cases/spare_used_retied.sed $(FIX_DIR)/final.def > $(FIX_SPARES_BAD)/used_retied.def
	printf 'spare_g01_nor2_1 A\n' > $(FIX_SPARES_BAD)/short_edits.txt
	if $(SPARES_CHECK) --plan $(B)/spares.txt --def $(FIX_SPARES_BAD)/unused_moved.def --same-as $(B)/final.def \
	  --used $(FIX_EDITS) > $(FIX_SPARES_BAD)/unused_moved.log; then echo "the moved unused spare passed"; exit 1; fi
	if $(SPARES_CHECK) --plan $(B)/spares.txt --def $(FIX_SPARES_BAD)/used_retied.def --same-as $(B)/final.def \
	  --used $(FIX_EDITS) > $(FIX_SPARES_BAD)/used_retied.log; then echo "the retied used spare passed"; exit 1; fi
	if $(SPARES_CHECK) --plan $(B)/spares.txt --def $(FIX_DIR)/final.def --same-as $(B)/final.def \
	  --used $(FIX_SPARES_BAD)/short_edits.txt > $(FIX_SPARES_BAD)/short_edits.log; then \
	  echo "the short edit list passed"; exit 1; fi
	cat $(FIX_SPARES_BAD)/unused_moved.log $(FIX_SPARES_BAD)/used_retied.log $(FIX_SPARES_BAD)/short_edits.log
	grep -q 'FAIL unused spare_g26_xnor2_0/A was tied to spare_g26_tie_low_2 in $(B)/final.def and is on fix_wp_full here' \
	  $(FIX_SPARES_BAD)/unused_moved.log
	grep -q 'FAIL used spare_g01_nor2_1/A is on spare_g01_low_1, not on net38661 as the edit list says' \
	  $(FIX_SPARES_BAD)/used_retied.log
	grep -q 'FAIL .*short_edits.txt:1: unparsed line' $(FIX_SPARES_BAD)/short_edits.log
	@echo "the moved and the retied spare and the short edit list failed as they should"

# The netlist checks of the base, run on each changed revision's files with
# the base's chain list, each with its planted fault.
FIX_ON := BUILD_DIR=$(B) CHECKS_DIR=$(FIX_DIR)/checks CHECK_NETLIST=$(FIX_DIR)/final.v \
  CLOCK_DATABASE=$(FIX_DIR)/12_final.odb CLOCK_SPEF=$(FIX_DIR)/final.spef
NORTH_FIX_ON := BUILD_DIR=$(NORTH_BASE) CHECKS_DIR=$(NORTH_FIX_DIR)/checks CHECK_NETLIST=$(NORTH_FIX_DIR)/final.v \
  CLOCK_DATABASE=$(NORTH_FIX_DIR)/12_final.odb CLOCK_SPEF=$(NORTH_FIX_DIR)/final.spef SDC_FUNC=$(NORTH_SDC)

fix-netlist-checks: $(FIX_DIR)/final.def
	$(MAKE) scan-shift scan-shift-bad reset-x reset-x-bad clock-tree $(FIX_ON)

north-fix-netlist-checks: $(NORTH_FIX_DIR)/final.def
	$(MAKE) scan-shift scan-shift-bad reset-x reset-x-bad clock-tree $(NORTH_FIX_ON)

# copies of the rtl with one fault in the logic of release 1.2, each of which a run
# of the bench must fail: REVISION left unmapped or placed at 0x03, the holding set's
# DCA2 reset to 400, and each of the two new saturating counters wrapping again
define FIX_MUTANT
rm -rf $(CHECKS_DIR)/$(1)
mkdir -p $(CHECKS_DIR)/$(1)
cp -r rtl $(CHECKS_DIR)/$(1)/
patch -s -d $(CHECKS_DIR)/$(1) -p1 < tests/cases/$(1).patch
$(SIM_RUN) $(addprefix $(CHECKS_DIR)/$(1)/,$(RTL_FILES)) $(BENCH_FILES) $(SIM_MODELS) \
  +test=$(2) +seed=15 +period_ns=$(BENCH_PERIOD) > $(CHECKS_DIR)/$(1).log 2>&1
if grep -q '^BENCH PASS' $(CHECKS_DIR)/$(1).log; then echo "the copy with $(1) passed"; exit 1; fi
grep -m 1 '$(3)' $(CHECKS_DIR)/$(1).log
endef

FIX_PATCHES := revision_unmapped revision_at_03 dca2_holding_400 paired_wraps sent_wraps

fix-mutants: SIM_TOP := kdf_tb
fix-mutants: $(foreach p,$(FIX_PATCHES),tests/cases/$(p).patch) | $(CHECKS_DIR)
	$(call FIX_MUTANT,revision_unmapped,revision,REVISION word 3 came out as)
	$(call FIX_MUTANT,revision_at_03,revision,REVISION word 2 came out as)
	$(call FIX_MUTANT,dca2_holding_400,defaults,passed after both resets. [0-9]* expected with DCA2 = 900)
	$(call FIX_MUTANT,paired_wraps,counters,WINDOWS_PAIRED read 0 after 65536)
	$(call FIX_MUTANT,sent_wraps,counters,PRIMITIVES_SENT read 0 after 65536)
	@echo "every copy with a fault of release 1.2 failed as it should"

# Release 1.2 and the rtl as it stands, side by side on one stimulus, with
# their ports compared every cycle. Every module and package name of the 1.2
# copy is prefixed, so that both elaborate in one simulation.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_PREFIX := release_1_2_
LOCKSTEP_REFERENCE := $(addprefix $(LOCKSTEP_DIR)/release_1_2/,$(notdir $(RTL_FILES)))
LOCKSTEP_BENCH := tb/kdf_model.sv tb/kdf_stimulus.sv tests/lockstep/kdf_lockstep_tb.sv
LOCKSTEP_SEED ?= 1

.PHONY: lockstep lockstep-bad
lockstep lockstep-bad: SIM_TOP := kdf_lockstep_tb

$(LOCKSTEP_REFERENCE) &: $(RELEASE_1_2_RTL) tests/lockstep/prefix_rtl.sh
	rm -rf $(LOCKSTEP_DIR)/release_1_2
	tests/lockstep/prefix_rtl.sh $(LOCKSTEP_PREFIX) $(LOCKSTEP_DIR)/release_1_2 $(RELEASE_1_2_RTL)

lockstep: $(LOCKSTEP_REFERENCE)
	$(SIM_RUN) $(LOCKSTEP_REFERENCE) $(RTL_FILES) $(LOCKSTEP_BENCH) $(SIM_MODELS) +seed=$(LOCKSTEP_SEED) \
	  2>&1 | tee $(LOCKSTEP_DIR)/lockstep.log
	grep -q '^LOCKSTEP PASS' $(LOCKSTEP_DIR)/lockstep.log

# a copy whose spare word gate opens only while the spare is empty must fail
lockstep-bad: $(LOCKSTEP_REFERENCE) tests/cases/gate_too_narrow.patch
	rm -rf $(LOCKSTEP_DIR)/gate_too_narrow
	mkdir -p $(LOCKSTEP_DIR)/gate_too_narrow
	cp -r rtl $(LOCKSTEP_DIR)/gate_too_narrow/
	patch -s -d $(LOCKSTEP_DIR)/gate_too_narrow -p1 < tests/cases/gate_too_narrow.patch
	if $(SIM_RUN) $(LOCKSTEP_REFERENCE) $(addprefix $(LOCKSTEP_DIR)/gate_too_narrow/,$(RTL_FILES)) $(LOCKSTEP_BENCH) \
	  $(SIM_MODELS) +seed=$(LOCKSTEP_SEED) > $(LOCKSTEP_DIR)/gate_too_narrow.log 2>&1; then \
	  echo "the copy with the narrow gate passed"; exit 1; fi
	grep -q '^LOCKSTEP FAIL' $(LOCKSTEP_DIR)/gate_too_narrow.log
	grep -m 3 '^MISMATCH clk cycle [0-9]* .* tp_data' $(LOCKSTEP_DIR)/gate_too_narrow.log
	@echo "the copy with the narrow gate failed as it should"

# two lanes passing a pair every cycle, the kinematics still taking a
# candidate every 10 cycles, and windows of other sizes and under backpressure
TWO_LANES_DIR := build/two_lanes
TWO_LANES_BENCH := tb/kdf_model.sv tb/kdf_stimulus.sv tests/two_lanes/kdf_two_lanes_tb.sv

.PHONY: two-lanes
two-lanes: SIM_TOP := kdf_two_lanes_tb
two-lanes:
	mkdir -p $(TWO_LANES_DIR)
	$(SIM_RUN) $(RTL_FILES) $(TWO_LANES_BENCH) $(SIM_MODELS) 2>&1 | tee $(TWO_LANES_DIR)/two_lanes.log
	grep -q '^TWO LANES PASS' $(TWO_LANES_DIR)/two_lanes.log

# a copy whose read again waits for a cycle without a second write must fail
# both the two-lane bench and the candidate FIFO's unit bench
.PHONY: two-lanes-bad
two-lanes-bad: SIM_TOP := kdf_two_lanes_tb
two-lanes-bad: tests/cases/read_waits_for_second_write.patch
	rm -rf $(TWO_LANES_DIR)/read_waits
	mkdir -p $(TWO_LANES_DIR)/read_waits
	cp -r rtl $(TWO_LANES_DIR)/read_waits/
	patch -s -d $(TWO_LANES_DIR)/read_waits -p1 < tests/cases/read_waits_for_second_write.patch
	if $(SIM_RUN) $(addprefix $(TWO_LANES_DIR)/read_waits/,$(RTL_FILES)) $(TWO_LANES_BENCH) $(SIM_MODELS) \
	  > $(TWO_LANES_DIR)/read_waits.log 2>&1; then echo "the copy whose read waits passed"; exit 1; fi
	grep -q '^TWO LANES FAIL' $(TWO_LANES_DIR)/read_waits.log
	grep -m 1 '^FAIL stream: window 10: first primitive [0-9]* cycles after the last beat' $(TWO_LANES_DIR)/read_waits.log
	if $(MAKE) --no-print-directory unit-cand-fifo CAND_FIFO_RTL=$(TWO_LANES_DIR)/read_waits/rtl/kdf_cand_fifo.sv \
	  CAND_FIFO_LOG=$(TWO_LANES_DIR)/read_waits_unit.log > /dev/null 2>&1; then \
	  echo "the unit bench passed the copy whose read waits"; exit 1; fi
	grep -m 1 'read held off at cycle' $(TWO_LANES_DIR)/read_waits_unit.log
	@echo "the copy whose read waits failed as it should"

# Insertion delay and skew again on the libraries and corner parasitics that
# sign-off times with, in one session of the static timer for each corner.
# The netlist and parasitics are those of a revision's hand-off views.
.PHONY: clock-signoff clock-signoff-bad fix-clock-signoff north-fix-clock-signoff \
  $(CLOCK_CORNERS:%=clock-signoff-%)

CLOCK_SIGNOFF_REVISION ?= base_fix
CLOCK_SIGNOFF_NETLIST ?= $(VIEWS_DIR)/$(CLOCK_SIGNOFF_REVISION)/$(TOP).v
CLOCK_SIGNOFF_SPEF_slow ?= $(VIEWS_DIR)/$(CLOCK_SIGNOFF_REVISION)/$(TOP)_slow.spef
CLOCK_SIGNOFF_SPEF_typ ?= $(VIEWS_DIR)/$(CLOCK_SIGNOFF_REVISION)/$(TOP)_typ.spef
CLOCK_SIGNOFF_SPEF_fast ?= $(VIEWS_DIR)/$(CLOCK_SIGNOFF_REVISION)/$(TOP)_fast.spef
CLOCK_SIGNOFF_SDC ?= $(VIEW_SDC_$(CLOCK_SIGNOFF_REVISION))
CLOCK_SIGNOFF_DIR ?= $(VIEWS_DIR)/$(CLOCK_SIGNOFF_REVISION)/work/clock_signoff
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit

clock_signoff = CLOCK_CORNER=$(1) CLOCK_LIBS='$(VIEW_LIBS_$(1))' CLOCK_NETLIST=$(CLOCK_SIGNOFF_NETLIST) \
  CLOCK_SPEF=$(2) SDC_FUNC=$(CLOCK_SIGNOFF_SDC) CLOCK_MEAN_REFERENCE=$(CLOCK_MEAN_REFERENCE_$(1)) \
  CLOCK_MEAN_TOLERANCE=$(CLOCK_MEAN_TOLERANCE) CLOCK_RING_MAX_SKEW=$(CLOCK_RING_MAX_SKEW_$(1)) \
  $(STA_RUN) scripts/clock_signoff.tcl

clock-signoff: $(CLOCK_CORNERS:%=clock-signoff-%)

$(CLOCK_CORNERS:%=clock-signoff-%): clock-signoff-%:
	mkdir -p $(CLOCK_SIGNOFF_DIR)
	$(call clock_signoff,$*,$(CLOCK_SIGNOFF_SPEF_$*)) 2>&1 | tee $(CLOCK_SIGNOFF_DIR)/clock_signoff_$*.log

fix-clock-signoff:
	$(MAKE) clock-signoff CLOCK_SIGNOFF_REVISION=base_fix

north-fix-clock-signoff:
	$(MAKE) clock-signoff CLOCK_SIGNOFF_REVISION=north_fix

# The latest clk sink of a copy of the slow parasitics is put at the end of
# 3 mm of wire with the platform's Metal4 resistance and capacitance per
# micron, which must break the insertion limit. A corner whose SPEF is
# missing must fail too.
CLOCK_LONG_LEAF_OHMS := 1894
CLOCK_LONG_LEAF_PICOFARADS := 0.499

clock-signoff-bad: clock-signoff-slow tests/cases/long_clock_leaf_spef.py
	sed -n '/^  latest /{s///p;q}' $(CLOCK_SIGNOFF_DIR)/clock_signoff_slow.log > $(CLOCK_SIGNOFF_DIR)/long_leaf_pin.txt
	test -s $(CLOCK_SIGNOFF_DIR)/long_leaf_pin.txt
	python3 tests/cases/long_clock_leaf_spef.py --pin "$$(cat $(CLOCK_SIGNOFF_DIR)/long_leaf_pin.txt)" \
	  --ohms $(CLOCK_LONG_LEAF_OHMS) --picofarads $(CLOCK_LONG_LEAF_PICOFARADS) \
	  $(CLOCK_SIGNOFF_SPEF_slow) $(CLOCK_SIGNOFF_DIR)/long_leaf_slow.spef
	if $(call clock_signoff,slow,$(CLOCK_SIGNOFF_DIR)/long_leaf_slow.spef) \
	  > $(CLOCK_SIGNOFF_DIR)/clock_signoff_bad.log 2>&1; then \
	  echo "the long clock leaf passed"; exit 1; fi
	cat $(CLOCK_SIGNOFF_DIR)/clock_signoff_bad.log
	grep -F "at $$(cat $(CLOCK_SIGNOFF_DIR)/long_leaf_pin.txt) is over" $(CLOCK_SIGNOFF_DIR)/clock_signoff_bad.log
	if $(call clock_signoff,slow,$(CLOCK_SIGNOFF_DIR)/missing.spef) \
	  > $(CLOCK_SIGNOFF_DIR)/clock_signoff_missing.log 2>&1; then \
	  echo "the missing parasitics passed"; exit 1; fi
	grep -F 'FAIL no file $(CLOCK_SIGNOFF_DIR)/missing.spef' $(CLOCK_SIGNOFF_DIR)/clock_signoff_missing.log
	@echo "the long clock leaf and the missing parasitics failed as they should"

# Power by group and unit from a sign-off run's instance table, with the
# macros accounted by hand, and the clk tree by level on sign-off's inputs.
# The defaults report release 1.2's base.
.PHONY: power-report clock-levels

POWER_SIGNOFF ?= build/signoff/$(TOP)_fix
POWER_NETLIST ?= $(FIX_DIR)/final.v
POWER_LABEL ?= release 1.2
POWER_DIR ?= $(POWER_SIGNOFF)/report

power-report:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_report.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/report.json --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --netlist $(POWER_NETLIST) --liberty $(VIEW_LIBS_typ) --rtl rtl/kdf_sram_1p.sv rtl/kdf_sram_2p.sv \
	  --label '$(POWER_LABEL)' --table $(POWER_DIR)/power.rst --csv $(POWER_DIR)/power.csv \
	  --macros $(POWER_DIR)/macros.rst

CLOCK_LEVELS_DIR ?= $(CLOCK_SIGNOFF_DIR)/../clock_levels
CLOCK_LEVELS_DATABASE ?= $(VIEW_DATABASE_$(CLOCK_SIGNOFF_REVISION))
CLOCK_LEVELS_PREVIOUS ?= $(B)/12_final.odb
CLOCK_LEVELS_LABEL ?= release 1.2
CLOCK_LEVELS_PREVIOUS_LABEL ?= release 1.1

clock-levels:
	mkdir -p $(CLOCK_LEVELS_DIR)
	for corner in slow fast; do \
	  case $$corner in slow) libs='$(VIEW_LIBS_slow)'; spef=$(CLOCK_SIGNOFF_SPEF_slow) ;; \
	    fast) libs='$(VIEW_LIBS_fast)'; spef=$(CLOCK_SIGNOFF_SPEF_fast) ;; esac; \
	  CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_DATABASE= CLOCK_NETLIST=$(CLOCK_SIGNOFF_NETLIST) CLOCK_SPEF=$$spef \
	    SDC_FUNC=$(CLOCK_SIGNOFF_SDC) CLOCK_LEVELS_OUT=$(CLOCK_LEVELS_DIR)/$$corner.tsv \
	    $(STA_RUN) scripts/clock_levels.tcl > $(CLOCK_LEVELS_DIR)/$$corner.log 2>&1 \
	    || { cat $(CLOCK_LEVELS_DIR)/$$corner.log; exit 1; }; \
	done
	for layout in layout:$(CLOCK_LEVELS_DATABASE) previous:$(CLOCK_LEVELS_PREVIOUS); do \
	  CLOCK_CORNER=slow CLOCK_LIBS='$(VIEW_LIBS_slow)' CLOCK_DATABASE=$${layout#*:} SDC_FUNC=$(CLOCK_SIGNOFF_SDC) \
	    CLOCK_LEVELS_OUT=$(CLOCK_LEVELS_DIR)/$${layout%%:*}.tsv \
	    $(PNR_RUN) -log $(CLOCK_LEVELS_DIR)/$${layout%%:*}.log scripts/clock_levels.tcl > /dev/null \
	    || { tail -20 $(CLOCK_LEVELS_DIR)/$${layout%%:*}.log; exit 1; }; \
	done
	python3 scripts/clock_levels.py --slow $(CLOCK_LEVELS_DIR)/slow.tsv --fast $(CLOCK_LEVELS_DIR)/fast.tsv \
	  --layout $(CLOCK_LEVELS_DIR)/layout.tsv --previous $(CLOCK_LEVELS_DIR)/previous.tsv \
	  --instances $(POWER_SIGNOFF)/power/instances.tsv --macro-advance $(MACRO_CLOCK_ADVANCE) \
	  --label '$(CLOCK_LEVELS_LABEL)' --previous-label '$(CLOCK_LEVELS_PREVIOUS_LABEL)' \
	  --out $(CLOCK_LEVELS_DIR)/clock_levels.rst
