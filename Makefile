SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
export THREADS

include tools/tools.mk
include flow/settings.mk

export BUILD_DIR ?= build/kdf
export SYNTH_DIR := $(BUILD_DIR)
B := $(BUILD_DIR)
EQUIV_HINTS = $(realpath $(B))/stages

.PHONY: all synth counts floorplan macros pins grid global scan placed flow-check congestion \
  check-floorplan check-floorplan-bad check-layout-bad equiv early picture clean-flow

all: placed

# each stage's settings, rewritten only when they change, so that make
# restarts the flow from the stage whose settings moved
STAGE_VARS_synth := TOP RTL_FILES DONT_USE LIB_SLOW TECH_LEF SYNTH_PARAMETERS
STAGE_VARS_floorplan := SITE CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y ROUTING_LAYERS \
  SCAN_PAIRS TIE_LOW TIE_HIGH
STAGE_VARS_macros := MACRO_BACK_GAP MACRO_HALO LANE_BAND CANDIDATE_CHANNEL \
  UPSTREAM_CHANNEL OUTPUT_CHANNEL
STAGE_VARS_pins := PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL
STAGE_VARS_grid := RAIL_WIDTH SUPPLY_STRAP_WIDTH SUPPLY_STRAP_PITCH \
  MACRO_STRAP_WIDTH MACRO_STRAP_PITCH SUPPLY_LAYER
STAGE_VARS_global := PLACE_DENSITY PLACE_SEED ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 \
  ROUTE_ADJUST_UPPER
STAGE_VARS_scan := SCAN_CHAINS SCAN_MAX_LENGTH SCAN_RING_CHAINS SCAN_BAND
STAGE_VARS_placed :=

$(B)/%.vars: FORCE
	@mkdir -p $(B)
	@printf '%s\n' $(foreach v,$(STAGE_VARS_$*),'$(v)=$($(v))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# synthesis
synth: $(B)/synth.v
$(B)/synth.v: $(RTL_FILES) $(SDC_FUNC) constraints/kdf_common.sdc \
  constraints/kdf_scan_ports.sdc tools/synth.tcl $(B)/synth.vars
	$(SYNTH_RUN) 2>&1 | tee $(B)/synth.log
	@if grep -E '$(SYNTH_NO_MATCH)' $(B)/synth.log; then \
	  echo "synthesis could not apply a constraint"; rm $@; exit 1; fi

# cell counts, buffers and ties apart, and the area after scan replacement
counts: $(B)/synth.v
	python3 scripts/cell_count.py $(B)/synth.v --lef $(CELL_LEF) $(MACRO_LEF)
	python3 scripts/cell_count.py $(B)/synth.v --lef $(CELL_LEF) $(MACRO_LEF) --scan $(SCAN_PAIRS)

# layout stages, one database each
LAYOUT_SDC := $(SDC_FUNC) constraints/kdf_common.sdc constraints/kdf_scan_ports.sdc

floorplan: $(B)/1_floorplan.odb
$(B)/1_floorplan.odb: $(B)/synth.v flow/floorplan.tcl flow/scan_replace.tcl \
  flow/common.tcl $(LAYOUT_SDC) $(B)/floorplan.vars
	$(PNR_RUN) -log $(B)/1_floorplan.log flow/floorplan.tcl

macros: $(B)/2_macros.odb
$(B)/2_macros.odb: $(B)/1_floorplan.odb flow/macros.tcl $(B)/macros.vars
	$(PNR_RUN) -log $(B)/2_macros.log flow/macros.tcl

pins: $(B)/3_pins.odb
$(B)/3_pins.odb: $(B)/2_macros.odb flow/pins.tcl $(B)/pins.vars
	$(PNR_RUN) -log $(B)/3_pins.log flow/pins.tcl

grid: $(B)/4_grid.odb
$(B)/4_grid.odb: $(B)/3_pins.odb flow/grid.tcl $(B)/grid.vars
	$(PNR_RUN) -log $(B)/4_grid.log flow/grid.tcl

global: $(B)/5_global.odb
$(B)/5_global.odb: $(B)/4_grid.odb flow/global.tcl $(B)/global.vars
	$(PNR_RUN) -log $(B)/5_global.log flow/global.tcl

scan: $(B)/6_scan.odb
$(B)/6_scan.odb: $(B)/5_global.odb flow/scan_stitch.tcl $(B)/scan.vars
	$(PNR_RUN) -log $(B)/6_scan.log flow/scan_stitch.tcl

placed: $(B)/placed.def
$(B)/placed.def: $(B)/6_scan.odb flow/placed.tcl $(LAYOUT_SDC) $(B)/placed.vars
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
  --routing-layers $(ROUTING_LAYERS) --top-routing-layer $(TOP_ROUTING_LAYER)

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

# equivalence of the last netlist of the flow with the rtl, scan outputs
# taken off both
equiv: $(B)/equiv.pass
$(B)/equiv.pass: $(B)/placed.def $(B)/synth.v scripts/strip_ports.py
	rm -rf $(B)/equiv
	mkdir -p $(B)/equiv/in
	$(SYNTH_REF) $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out \
	  -o $(B)/equiv/in/ref.v $(RTL_FILES)
	python3 scripts/strip_ports.py $(B)/placed.v $(B)/equiv/in/net.v scan_out
	printf '%s\n' "$$EQUIV_JOB" > $(B)/equiv/job.yaml
	cd "$$(realpath $(B)/equiv)" && $(EQUIV_RUN) 2>&1 | tee equiv.log
	touch $@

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

# layout picture
picture: $(B)/placed.png
$(B)/placed.png: $(B)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/placed.def PICTURE=$@ \
	  $(PICTURE_RUN) flow/picture.tcl

clean-flow:
	rm -rf $(B)
