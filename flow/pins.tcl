source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc macros_matching {pattern} {
  set macros {}
  foreach inst [instances_matching $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# span of a macro group, from the south edge of one to the north edge of another
proc group_span {low high} {
  set bottom [microns [[[lindex [macros_matching $low] 0] getBBox] yMin]]
  set top [microns [[[lindex [macros_matching $high] 0] getBBox] yMax]]
  list $bottom $top
}

proc macro_west_edge {pattern} {
  set west {}
  foreach inst [macros_matching $pattern] {
    lappend west [microns [[$inst getBBox] xMin]]
  }
  tcl::mathfunc::min {*}$west
}

proc ports {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# beam-tracker port, west edge, where the upstream channel opens
lassign [group_span u_ingest_bt.u_half0_pos.* u_ingest_bt.u_half1_pos.*] bottom top
set_io_pin_constraint -pin_names [ports {bt_*}] -region left:$bottom-$top

# spectrometer port, south edge, in the west corridor
set corridor [macro_west_edge u_ingest_sp.u_half0_*]
set_io_pin_constraint -pin_names [ports {sp_*}] -region bottom:40-[expr {$corridor - 20}]

# trigger primitive port, east edge, from the output channel to the north
# end of the pocket, since beside a macro the edge is closed below Metal5
lassign [group_span u_out_fifo.u_ram0.* u_out_fifo.u_ram0.*] bottom channel_bottom
set_io_pin_constraint -pin_names [ports {tp_*}] -region right:$channel_bottom-[expr {$die_height - 20}]

# register ring, north edge, west of the northern output macro
set output_west [macro_west_edge u_out_fifo.u_ram1.*]
set_io_pin_constraint -pin_names [ports {ring_*}] -region top:40-[expr {$output_west - 20}]

# reset and scan, west edge, south end
set_io_pin_constraint -pin_names [ports {rst_n scan_en test_mode scan_in* scan_out*}] \
  -region left:40-[expr {$die_height / 8}]

# The clock pin sits at the southwest corner, where the chip's clock buffer
# is, so the trunk starts there.
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) -location [list 20.16 0] \
  -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 20

save_stage 3_pins
