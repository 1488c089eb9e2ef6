include = "signoff/kdf2.limits.toml"
name = "kdf-period-$period"
design = "build/periods/design_$period.json"

# The bench at another clk period, with ring_clk at its own. The design file
# is the project's with only the clk period changed (make bench-periods).
[vars]
period = "7.27"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
