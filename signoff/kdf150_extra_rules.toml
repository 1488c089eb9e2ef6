# The kit's extra DRC rules on the layouts of release 3.0, run on their own,
# because on one core they take over an hour: the base as it stands, and
# the interface revision with -D layout=build/kdf150_north. The main
# configurations run the rules that a release runs at this size.
include = "signoff/kdf150.limits.toml"
name = "kdf150-extra-rules"
patience = 4
design = "design_150.json"

[vars]
build = "build/kdf2"
layout = "build/kdf150"

[files]
synth = "$build/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/kdf150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdf150_shift.sdc"]

[decks]
extra_rules = true
