source flow/common.tcl
load_stage 3_pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under the cells, tied to vertical TopMetal1 straps, which are
# the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_LAYER) -width $::env(SUPPLY_STRAP_WIDTH) \
  -pitch $::env(SUPPLY_STRAP_PITCH) -offset [expr {$::env(SUPPLY_STRAP_PITCH) / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $::env(SUPPLY_LAYER)]

# The macros' supply pins are vertical Metal4 stripes, VDD! in the lower
# part and VDDARRAY! in the upper, so horizontal Metal5 straps at a pitch
# well under either part's height reach both.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -halo $::env(MACRO_HALO) \
  -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $::env(SUPPLY_LAYER)]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_grid
