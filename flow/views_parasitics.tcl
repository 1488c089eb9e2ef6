foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index $::env(VIEW_RC_MODEL) X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)

# ground and coupling capacitance scaled for the corner, resistance kept
set scale $::env(VIEW_RC_SCALE)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEW_OUT)
