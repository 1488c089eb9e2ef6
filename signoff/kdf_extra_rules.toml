# The kit's extra DRC rules, run once on the signed-off layout on their own,
# because on one core they take over an hour. The main configuration runs
# the rules that a release runs at this size.
include = "signoff/kdf.limits.toml"
name = "kdf-extra-rules"
patience = 4
design = "design.json"

[vars]
build = "build/kdf"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/kdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdf_shift.sdc"]

[decks]
extra_rules = true
