source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die_right [microns [[$block getDieArea] xMax]]
set row_height 3.78
set site_width 0.48
set gap $::env(MACRO_BACK_GAP)

# macros of one row, by instance name
proc row_macros {pattern} {
  set macros {}
  foreach inst [instances_matching $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macro matches $pattern"
  }
  return $macros
}

proc macro_height {pattern} {
  set master [[lindex [row_macros $pattern] 0] getMaster]
  microns [$master getHeight]
}

# A row is flush with the east edge, the narrowest macro east, so that the
# west corridor stays free for the north-south buses. R0 faces the pins
# south and MX north. A row given an east edge of its own leaves the strip
# east of it open.
proc place_row {pattern bottom orientation {east_edge ""}} {
  set x $::core_right
  set east $::die_right
  if {$east_edge ne ""} {
    set x $east_edge
    set east $east_edge
  }
  set macros [lsort -command compare_widths [row_macros $pattern]]
  set top [expr {$bottom + [macro_height $pattern]}]
  foreach inst $macros {
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {floor(($x - $width - $::core_left) / $::site_width) * $::site_width + $::core_left}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    block_gap [expr {$x + $width}] $bottom $east $top
    set east $x
    set x [expr {$x - $::gap}]
  }
  return $top
}

# The slivers between the macros of a row and east of the row are too narrow
# for a north-south route, so they are closed on the layers that the macros
# block.
proc block_gap {west bottom east top} {
  if {$east - $west < 0.01} {
    return
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
      [dbu $west] [dbu $bottom] [dbu $east] [dbu $top]
  }
}

proc compare_widths {a b} {
  expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}

# rows start on a row boundary
proc row_above {y} {
  expr {ceil(($y - $::core_bottom) / $::row_height) * $::row_height + $::core_bottom}
}

# regions, south to north
set y $core_bottom
set y [place_row u_ingest_sp.u_half0_* $y MX]
set y [row_above [expr {$y + $::env(LANE_BAND)}]]
set y [place_row u_ingest_sp.u_half1_* $y R0]
set y [row_above [expr {$y + $gap}]]

set y [place_row u_cand_fifo.u_ram0.* $y MX]
set y [row_above [expr {$y + $::env(CANDIDATE_CHANNEL)}]]
set y [place_row u_cand_fifo.u_ram1.* $y R0]
set y [row_above [expr {$y + $gap}]]
set y [place_row u_cand_fifo.u_ram2.* $y MX]
set y [row_above [expr {$y + $::env(CANDIDATE_CHANNEL)}]]
set y [place_row u_cand_fifo.u_ram3.* $y R0]
set y [row_above [expr {$y + $gap}]]

set y [place_row u_ingest_bt.u_half0_* $y MX]
set y [row_above [expr {$y + $::env(UPSTREAM_CHANNEL)}]]
set upstream_top [place_row u_ingest_bt.u_half1_* $y R0]

# The output group is built down from the north edge, and whatever height is
# left stays between it and the upstream group. The northern output macro
# stands back from the east edge, so that the output channel opens into a
# pocket at the northeast corner that reaches both the east and the north
# edge, where the interface revision puts the output port.
set output_height [macro_height u_out_fifo.u_ram1.*]
set y [expr {$core_top - $output_height}]
set y [expr {floor(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_row u_out_fifo.u_ram1.* $y R0 [expr {$core_right - $::env(OUTPUT_POCKET)}]
set y [expr {$y - $::env(OUTPUT_CHANNEL) - $output_height}]
set y [expr {floor(($y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
place_row u_out_fifo.u_ram0.* $y MX
if {$y < $upstream_top + $gap} {
  error "output group overlaps the upstream group by [expr {$upstream_top + $gap - $y}] um"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not placed"
  }
}

set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# The downstream side, the broadcast, the lanes and the merge are held south
# of D1's north edge, so that the word read every cycle meets the lanes in
# the band between the two downstream halves. Left free, the placer pulls
# the lanes north towards the constants and the candidate FIFO.
set south_top [microns [[[lindex [row_macros u_ingest_sp.u_half1_*] 0] getBBox] yMax]]
set region [odb::dbRegion_create $block downstream]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_left] [dbu $core_bottom] [dbu $core_right] [dbu $south_top]
set group [odb::dbGroup_create $region downstream]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  # the database keeps the escapes of the netlist's names
  if {[regexp {^(g_lane\\?\[\d+\\?\]\.u_lane|u_bcast|u_merge|u_ingest_sp)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "downstream region: $members cells"

save_stage 2_macros
