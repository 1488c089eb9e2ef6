include = "signoff/kdf150.limits.toml"
patience = 2
design = "design_150.json"

# the base that the ECO starts from, the revision that it writes, and
# release 2.2's base, whose synthesized netlist the speed grade keeps
[vars]
base = "build/kdf150"
revision = "build/kdf150_north"
release = "build/kdf2"

[files]
synth = "$release/synth.v"
def = "$revision/final.def"
gds = "$revision/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the design's own limit on data transitions, which the constraints set
[timing]
max_slew_ns = 1.0

[[mode]]
name = "func_north"
sdc = ["constraints/kdf150_func_north.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdf150_shift.sdc"]

# spectrometer and trigger primitive ports in the revision, which the locked
# limits leave to it
[[timing.port]]
name = ["sp_valid", "sp_last", "sp_data"]
modes = ["func_north"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["sp_ready"]
modes = ["func_north"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tp_ready"]
modes = ["func_north"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["tp_valid", "tp_data"]
modes = ["func_north"]
output_pct = [0.0, 52.0]

# scan ports, and the functional ports while the chains shift
[[timing.port]]
name = ["scan_*"]
modes = ["func_north", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["bt_*", "sp_*", "tp_*", "ring_*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.apply_req", "u_cfg_cdc.snapshot_req", "u_cfg_cdc.apply_ack", "u_cfg_cdc.snapshot_ack", "u_cfg_cdc.reload_req"]
reason = "four-phase handshake bits and the reload request, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.holding"]
reason = "the ring-side holding set is frozen from the apply request until its acknowledge falls, and the main side loads it into the staging set only through the clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_hold"]
reason = "the main-side status set is loaded before the snapshot acknowledge rises, and the ring registers take it only through the clock gate enabled from the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func_north"]
from = ["rst_n", "ring_rst_n", "u_rst_sync_main.released"]
reason = "each reset pin enters its own reset synchronizer, and the main domain's reset clears the ring side of the handshake through a ring-clock reset synchronizer of its own"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "under test_mode every reset synchronizer passes its pin through, and both reset pins are held inactive while the chains shift"

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement and shift only with scan_en high, which mission mode holds at 0"

# The revision changes the wires of the trigger primitive port alone, so
# every cell, fill included, and every other pin must be the base's.
[frozen]
start = "$base/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "outline", "pins", "pin_order"]
except = ["tp_*"]
reason = "the chip's link block moves north of this block, so the trigger primitive port moves from the east edge to the east half of the north edge"

# the specification's bound on the ECO, fill and diodes counted as instances
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1500

# decks as a release runs them at this size, where the extra rules run on one core for hours
[decks]
extra_rules = false
