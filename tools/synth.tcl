set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, cells first so that they set the units
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# The placed buffers at the ports are added by the router.
set_layout_estimate -no_port_buffers

# Every module is kept for its names but optimized across its borders, so
# that each cell of the flat netlist carries its unit's path, which the
# layout's placement regions go by.
set_keep_hierarchy -all -across
set_flatten_separator .

# Registers pair by name with the rtl, so that sign-off can follow them
# until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
  }
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v
