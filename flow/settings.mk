# design
export TOP := kdf
export RTL_FILES := rtl/kdf_pkg.sv rtl/kdf_sram_1p.sv rtl/kdf_sram_2p.sv \
  rtl/kdf_reset_sync.sv rtl/kdf_sync.sv rtl/kdf_clock_gate.sv \
  rtl/kdf_ingest.sv rtl/kdf_sched.sv rtl/kdf_bcast.sv rtl/kdf_lane.sv \
  rtl/kdf_merge.sv rtl/kdf_cand_fifo.sv rtl/kdf_kin.sv rtl/kdf_out_fifo.sv \
  rtl/kdf_ring.sv rtl/kdf_cfg_cdc.sv rtl/kdf.sv
export SDC_FUNC := constraints/kdf_func.sdc
export SDC_SHIFT := constraints/kdf_shift.sdc
export SDC_COMMON := constraints/kdf_common.sdc
DESIGN_FILE := design.json

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell
SRAM := $(KIT)/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist
# Sign-off reads the layout with the flow platform's copy of the technology
# LEF, which names the via rules above Metal5 otherwise than the kit's
# (viagen56 for viaTop1Array), so the layout is made with that copy.
export TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export CELL_LEF := $(CELLS)/lef/sg13g2_stdcell.lef
export MACRO_LEF := $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
export LIB_SLOW := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FAST := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# sign-off's capacitance at the slow and fast corners against the nominal
# extraction model
export RC_SCALE_SLOW := 1.12
export RC_SCALE_FAST := 0.88

# synthesis
# Clock gates come only from the rtl wrapper, with their test enable, and no
# net needs a bus keeper.
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold
export TIE_HIGH := sg13g2_tiehi/L_HI
export TIE_LOW := sg13g2_tielo/L_LO

# floorplan
export SITE := CoreSite
export CORE_WIDTH := 1410.24
export CORE_HEIGHT := 2256.66
# margins keep the core on the site and track grid (0.48 by 3.78)
export CORE_MARGIN_X := 10.08
export CORE_MARGIN_Y := 11.34
export UTILIZATION := 52
export UTILIZATION_TOLERANCE := 2
export ROUTING_LAYERS := Metal2-Metal5
export TOP_ROUTING_LAYER := Metal5
export SUPPLY_LAYER := TopMetal1

# scan
export SCAN_CHAINS := 16
export SCAN_MAX_LENGTH := 600
export SCAN_RING_CHAINS := 1
export SCAN_BAND := 60
export SCAN_PAIRS := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1:sg13g2_sdfrbp_1

# spare cells
# One group of each mix stands within SPARE_REACH of every listed register.
# Sites are chosen at SPARE_PLAN_REACH, so that the legalizer and later
# moves have 10 um, and every other point of the rows outside the lane band
# lies within SPARE_FILL_REACH of a group.
# A group holds one flop for each clock of the registers that it serves.
export SPARE_MIX := sg13g2_inv_2:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 \
  sg13g2_o21ai_1:1 sg13g2_xnor2_1:1 sg13g2_mux2_1:1 sg13g2_buf_4:1 sg13g2_antennanp:2 \
  sg13g2_tielo:3 sg13g2_tiehi:1
export SPARE_FLOP := sg13g2_dfrbpq_1
export SPARE_DIODE := sg13g2_antennanp
export SPARE_TARGETS := u_ring.* u_cfg_cdc.* u_sched.* u_merge.* \
  u_kin.phase?_valid* u_kin.prim_valid* u_kin.phase?_count* u_kin.phase?_bank* \
  u_kin.done_bank* u_kin.root_digits* \
  g_lane*.u_lane.pass* g_lane*.u_lane.valid_6* g_lane*.u_lane.theta_ok_6* \
  g_lane*.u_lane.current_valid* g_lane*.u_lane.next_valid*
export SPARE_REACH := 100
export SPARE_PLAN_REACH := 90
export SPARE_FILL_REACH := 250
export SPARE_CLEARANCE := 15
export SPARE_GRID := 10

# macros
# Back-to-back rows keep a gap for the strap vias only, and rows that face
# each other keep the channel that the pins need.
export MACRO_BACK_GAP := 7.56
export MACRO_HALO := 5.0
export LANE_BAND := 415.80
export CANDIDATE_CHANNEL := 113.40
export UPSTREAM_CHANNEL := 162.54
export OUTPUT_CHANNEL := 98.28
# room for the output port on the north edge in the interface revision
export OUTPUT_POCKET := 201.60

# pins
PINS_SCRIPT ?= flow/pins.tcl
export PIN_LAYER_VERTICAL := Metal2
export PIN_LAYER_HORIZONTAL := Metal3

# grid
export RAIL_WIDTH := 0.44
export SUPPLY_STRAP_WIDTH := 4.0
export SUPPLY_STRAP_PITCH := 75.6
export MACRO_STRAP_WIDTH := 2.0
export MACRO_STRAP_PITCH := 12.0

# placement
export PLACE_DENSITY := 0.62
export PLACE_SEED := 1
export PORT_DIODE := sg13g2_antennanp
export PORT_DIODE_PIN := A

# global route, for the congestion map
export ROUTE_ADJUST_METAL2 := 0.65
export ROUTE_ADJUST_METAL3 := 0.5
export ROUTE_ADJUST_UPPER := 0.15

# clock tree
# Liberty's fanout limit of 8 binds the leaves of the tree too. The skew
# limit covers the macros' clocks, which come early on purpose.
export CTS_CLUSTER_SIZE := 8
export CTS_MAX_SKEW := 0.6
export MACRO_CLOCK_ADVANCE := 0.35
export CLOCK_MAX_INSERTION := 3.0
export CLOCK_MAX_SKEW := 0.6
CTS_SCRIPT ?= flow/cts.tcl

# repair after the tree
# Hold is padded 0.1 ns beyond its check, so that routing and extraction
# leave it met at both corners.
export HOLD_MARGIN := 0.1

# global route
# Capacitance is repaired 10% below Liberty's limit, because the extraction
# of the detailed routes read up to 4.3% more than the global route's
# estimate on one repair buffer (313 fF against 300).
export CAP_MARGIN := 10
# Slew is repaired 20% below the design's limit, because the extraction of
# the detailed routes read up to 15% more than the global route's estimate
# (1.149 ns on one scheduler input against the 1.0 ns limit).
export SLEW_MARGIN := 20
# Detailed routing starts from a global route that misses setup by less
# than this (ns), because repair on detailed routes gains little.
export ROUTE_MIN_SETUP_SLACK := -0.05
export ANTENNA_DIODE := sg13g2_antennanp
export SPARE_OUTPUT_KEEPOUT ?= 0
export SPARE_ROUTE_ADJUST ?= 0
export SPARE_ROUTE_MARGIN ?= 2
export ANTENNA_MARGIN := 20

# fill and the final database
export FINISH_INPUT ?= 11_route_detail
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# GDS
# The kit's pins are datatype 2 and its drawn metal datatype 0. The block's
# own pin shapes are drawn on both, so that the chip's wires that end on them
# meet metal.
export GDS_PIN_DATATYPE := 2
export GDS_DRAWING_DATATYPE := 0
export KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
export LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
export GDS_FILES := $(CELLS)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM)/gds/$(m).gds)

# metal change of release 1.2
export FIX_EDITS := flow/fix_edits.txt
# New wire of the change keeps to Metal2 and Metal3, with Metal1 and the
# vias below them at the pins, and no wire on the held layers changes.
export FIX_ROUTING_LAYERS := Metal2-Metal3
export FIX_HELD_LAYERS := Metal4 Metal5 TopMetal1 TopMetal2
export FIX_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
