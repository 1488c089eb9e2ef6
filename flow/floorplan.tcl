source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $::env(TOP)

# outline
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_x [expr {$margin_x + $::env(CORE_WIDTH)}]
set core_y [expr {$margin_y + $::env(CORE_HEIGHT)}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_x $core_y]

# The kit's own tracks miss the cells' pin grid, so every signal layer gets
# the cell pitch (0.48 across, 0.42 along the rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(ROUTING_LAYERS)
run_hook floorplan

# one tie cell for each tied pin
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  set library [get_name [get_property [get_lib_cells [file dirname $tie]] library]]
  repair_tie_fanout $library/$tie
}

source flow/scan_replace.tcl

# the constraints name the flops as rebuilt
read_sdc $::env(SDC_FUNC)
read_wire_rc

report_design_area
save_stage 1_floorplan
write_def $build/floorplan.def
