# tool commands for every step of the flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(THREADS) --top $(TOP)

# layout, one process a stage
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
PNR_HOOKS := tools/hooks
export PNR_HOOKS

# equivalence of the placed netlist against the rtl
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
# Both clocks are listed, so the glitch rule is off, and scan shift is held
# off by its enable.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SLOW),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$(EQUIV_HINTS)']
threads: $(THREADS)
budget_wall_s: 3600
endef
export EQUIV_JOB
space := $(subst ,, )
comma := ,
EQUIV_RUN = $(EQUIV) --config job.yaml

# messages of a constraint that names nothing, or that synthesis can't run
PNR_NO_MATCH := STA-03(49|51|54|61|63|66)|STA-047[13]|STA-3294
SYNTH_NO_MATCH := SDC-002

# four-state simulation with the kit's functional models and none of their
# timing, of the bench that SIM_TOP names
SIM_RUN = $(SIM) sim --threads $(THREADS) -nospecify -DFUNCTIONAL --top $(SIM_TOP)
