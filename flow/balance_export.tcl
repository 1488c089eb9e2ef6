# The database ahead of the balance, as DEF and netlist, for the extraction
# and timing that sign-off uses.
read_db $::env(BUILD_DIR)/$::env(BALANCE_INPUT).odb
file mkdir $::env(BUILD_DIR)/balance
write_def $::env(BUILD_DIR)/balance/input.def
write_verilog $::env(BUILD_DIR)/balance/input.v
