# Spare access on the routed database, in the second base alone, as a
# placement and metal change after the balance. The clock tree's cells and
# connections and every cell but the named spares stay as they are.
#
# * The logic spares of each group in SPARE_ACCESS_MOVES
#   (group:x0:y0:x1:y1 in um) are laid out again, side by side, in the free
#   sites of the box given for the group. Group g13 of release 2.1 stood
#   spread among 46 other cells in the routing channel beside a macro's
#   side, and most of its pins were reached only on Metal4 (the run record
#   of the second base, section "Spare group 13 after release 2.1"). The
#   group's flop and ties stay where they are.
# * Nets that cover an open spare pin on Metal2, that cover an input of a
#   spare laid out again, that run on Metal1 where such a spare now stands,
#   or that run on Metal3 over its row are routed again, with Metal2 kept
#   off the open spare pins and Metal3 off those rows while the router runs.
#   Clock nets are never taken up.
# The stage writes the spares that it laid out again to spares_moved.txt,
# for the spare check, and stops when the clock tree's cells or connections
# or any cell other than those spares and new diodes changed, on a timing or
# limit violation, or on an antenna violation.
source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
source flow/eco_report.tcl
source flow/spare_keepout.tcl
load_stage_corners $::env(SPARE_ACCESS_INPUT)
read_constraints_after_tree
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set block [ord::get_db_block]
set reports $build/reports
set out $reports/spare_access
file mkdir $out

proc access_figures {} {
  dict create \
    "setup WNS, slow (ns)" [format %.3f [worst_slack_at max slow]] \
    "setup TNS (ns)" [report_value report_tns] \
    "hold WNS, slow (ns)" [format %.3f [worst_slack_at min slow]] \
    "hold WNS, fast (ns)" [format %.3f [worst_slack_at min fast]] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations" [sta::max_fanout_violation_count]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/input.spef
read_parasitics $out/input.spef
set before [access_figures]

set tree_before [clock_tree]
set cells_before [cells]
set nets_before [nets]
global_route -start_incremental

# Free sites of the rows in a box (dbu), as a list of {row x0 x1} runs, with
# the named cells counted as absent.
proc free_runs {x0 y0 x1 y1 absent} {
  set block [ord::get_db_block]
  set skip [dict create {*}[concat {*}[lmap name $absent {list $name 1}]]]
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    # the row's sites within the box
    set first [expr {max(0, ($x0 - $origin + $site - 1) / $site)}]
    set last [expr {min([$row getSiteCount], ($x1 - $origin) / $site)}]
    set taken {}
    foreach inst [$block getInsts] {
      if {[dict exists $skip [$inst getName]] || ![$inst isPlaced]} {
        continue
      }
      set ibox [$inst getBBox]
      if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax] \
        || [$ibox xMax] <= $origin + $first * $site || [$ibox xMin] >= $origin + $last * $site} {
        continue
      }
      lappend taken [list [expr {([$ibox xMin] - $origin) / $site}] \
        [expr {([$ibox xMax] - $origin + $site - 1) / $site}]]
    }
    set start $first
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span a b
      if {$a > $start} {
        lappend runs [list $row [expr {$origin + $start * $site}] [expr {$origin + min($a, $last) * $site}]]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $last} {
      lappend runs [list $row [expr {$origin + $start * $site}] [expr {$origin + $last * $site}]]
    }
  }
  # lowest row first, left to right
  lsort -command compare_runs $runs
}

proc compare_runs {a b} {
  set ya [lindex [[lindex $a 0] getOrigin] 1]
  set yb [lindex [[lindex $b 0] getOrigin] 1]
  if {$ya != $yb} {
    return [expr {$ya < $yb ? -1 : 1}]
  }
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}

set moved_spares {}
foreach spec $::env(SPARE_ACCESS_MOVES) {
  lassign [split $spec :] group bx0 by0 bx1 by1
  if {$by1 eq ""} {
    error "SPARE_ACCESS_MOVES entry is not group:x0:y0:x1:y1 in um: $spec"
  }
  # the group's logic spares in the plan's order of the mix, flop and ties
  # left in place
  set names {}
  foreach kind {inv nand2 nor2 a21oi o21ai xnor2 mux2 buf antennanp} {
    foreach inst [instances_matching spare_g${group}_${kind}_*] {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "group $group has no logic spares"
  }
  set runs [free_runs [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1] $names]
  set index 0
  set fill [expr {[llength $runs] ? [lindex $runs 0 1] : 0}]
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    while {$index < [llength $runs] && $fill + $width > [lindex $runs $index 2]} {
      incr index
      if {$index < [llength $runs]} {
        set fill [lindex $runs $index 1]
      }
    }
    if {$index >= [llength $runs]} {
      error "no free sites left for $name in the box of group $group"
    }
    set row [lindex $runs $index 0]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $fill [lindex [$row getOrigin] 1]
    $inst setPlacementStatus $status
    puts [format "spare %s to (%.3f, %.3f) %s" $name [microns $fill] [microns [lindex [$row getOrigin] 1]] \
      [$row getOrient]]
    set fill [expr {$fill + $width}]
    lappend moved_spares $name
  }
}
check_placement

# the spares laid out again, for the spare check, with DEF orientations
set orients {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
set channel [open $build/spares_moved.txt w]
puts $channel "# spares laid out again by the spare access stage (flow/spare_access.tcl)"
foreach name $moved_spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
    [dict get $orients [$inst getOrient]]]
}
close $channel

# Places that other nets must leave, as zones of one layer:
# * Metal2 on each open spare pin (unused output or diode) and on each
#   input of the spares laid out again, and for those spares Metal2 within
#   the keep-out margin of their open pins as well;
# * Metal1 in the place of each spare laid out again;
# * Metal3 over each row of spares laid out again, a lane kept for the
#   wires of a later change.
# A zone is {key layer x0 y0 x1 y1}.
set tech [$block getTech]
set layer1 [$tech findLayer Metal1]
set layer2 [$tech findLayer Metal2]
set layer3 [$tech findLayer Metal3]
set margin [dbu $::env(SPARE_OUTPUT_KEEPOUT)]
set zones {}
set open_pins {}
foreach inst [instances_matching spare_g*] {
  set moved [expr {[$inst getName] in $moved_spares}]
  foreach iterm [$inst getITerms] {
    set type [$iterm getIoType]
    set open [expr {[$iterm getNet] eq "NULL" && $type in {OUTPUT INPUT}}]
    if {!$open && !($moved && $type eq "INPUT")} {
      continue
    }
    set place [$inst getName]/[[$iterm getMTerm] getName]
    set rects {}
    foreach pair [$iterm getGeometries] {
      lassign $pair shape_layer rect
      if {$shape_layer eq $layer1} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set grow [expr {$open && $moved ? $margin : 0}]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend zones [list $place $layer2 [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
    if {$open} {
      lappend open_pins [list $place $moved $rects]
    }
  }
}
set lanes [dict create]
foreach name $moved_spares {
  set box [[$block findInst $name] getBBox]
  lappend zones [list $name $layer1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set key [list [$box yMin] [$box yMax]]
  if {[dict exists $lanes $key]} {
    lassign [dict get $lanes $key] x0 x1
    dict set lanes $key [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
  } else {
    dict set lanes $key [list [$box xMin] [$box xMax]]
  }
}
dict for {key span} $lanes {
  lassign $key y0 y1
  lassign $span x0 x1
  lappend zones [list "lane [microns $y0]" $layer3 $x0 $y0 $x1 $y1]
}

# zones in buckets of 10 um
set step [dbu 10]
set buckets [dict create]
set index 0
foreach zone $zones {
  lassign $zone key zone_layer x0 y0 x1 y1
  for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
    for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
      dict lappend buckets [list $bx $by] $index
    }
  }
  incr index
}

# Each net with a shape in a zone, and the Metal2 that nets leave near the
# open pins of the spares laid out again. The nets of those spares are
# routed again anyway; the spares' own tie nets are left on other open
# pins, because a change takes them off the inputs that it uses.
proc net_shapes {net} {
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] vx vy
      foreach via_box [[$shape getTechVia] getBoxes] {
        lappend boxes [list [$via_box getTechLayer] [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
          [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
      }
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set moved_nets [dict create]
foreach name $moved_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set moved_nets [[$iterm getNet] getName] 1
    }
  }
}
set covering [dict create]
set clock_in [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $moved_nets $name]} {
    continue
  }
  set tie [regexp {^spare_g[0-9]+_(low_[0-9]+|high)$} $name]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach item [net_shapes $net] {
    lassign $item shape_layer x0 y0 x1 y1
    if {$shape_layer ni [list $layer1 $layer2 $layer3]} {
      continue
    }
    set seen {}
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        if {![dict exists $buckets [list $bx $by]]} {
          continue
        }
        foreach index [dict get $buckets [list $bx $by]] {
          if {$index in $seen} {
            continue
          }
          lappend seen $index
          lassign [lindex $zones $index] key zone_layer a0 b0 a1 b1
          if {$zone_layer ne $shape_layer || $x0 >= $a1 || $x1 <= $a0 || $y0 >= $b1 || $y1 <= $b0} {
            continue
          }
          if {$tie && $zone_layer eq $layer2} {
            continue
          }
          if {$clock} {
            dict set clock_in $key $name
          } else {
            dict lappend covering $key $name
          }
        }
      }
    }
  }
}
set rip [dict create]
dict for {place names} $covering {
  set names [lsort -unique $names]
  puts "spare $place: [join $names {, }] routed again"
  foreach name $names {
    dict set rip $name 1
  }
}
dict for {place name} $clock_in {
  puts "spare $place: clock net $name stays"
}
# the nets to route again get a changed pin list for route_changes, which
# takes their wires away
set nets_marked $nets_before
foreach name [dict keys $rip] {
  dict set nets_marked $name {}
}

# Keep-outs while the router runs. Metal2 held after the rip-up is that of
# every net neither routed again nor of a spare laid out again.
set held2 {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $rip $name] || [dict exists $moved_nets $name]} {
    continue
  }
  foreach item [net_shapes $net] {
    if {[lindex $item 0] eq $layer2} {
      lappend held2 [lrange $item 1 4]
    }
  }
}
set held_buckets [dict create]
foreach rect $held2 {
  lassign $rect x0 y0 x1 y1
  for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
    for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
      dict lappend held_buckets [list $bx $by] $rect
    }
  }
}
proc held_in {x0 y0 x1 y1} {
  upvar #0 held_buckets held_buckets step step
  for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
    for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
      if {![dict exists $held_buckets [list $bx $by]]} {
        continue
      }
      foreach rect [dict get $held_buckets [list $bx $by]] {
        lassign $rect a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Open pins: the whole margin where no held Metal2 enters it (spacing
# included), else the pin's shapes. Held wire beside a shape is reported by
# the router against the keep-out, and goes once the keep-out is taken away.
set spacing [dbu 0.21]
set keepouts {}
set kept_margin 0
set kept_shape 0
foreach pin $open_pins {
  lassign $pin place moved rects
  set grown {}
  set clear 1
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lassign $box g0 h0 g1 h1
    if {[held_in [expr {$g0 - $spacing}] [expr {$h0 - $spacing}] [expr {$g1 + $spacing}] [expr {$h1 + $spacing}]]} {
      set clear 0
    }
    lappend grown $box
  }
  if {$clear && $margin > 0} {
    foreach box $grown {
      lappend keepouts [odb::dbObstruction_create $block $layer2 {*}$box]
    }
    incr kept_margin
    continue
  }
  foreach rect $rects {
    lappend keepouts [odb::dbObstruction_create $block $layer2 {*}$rect]
  }
  incr kept_shape
}
puts "Metal2 kept off open spare pins: $kept_margin with their margin, $kept_shape on their shapes, of [llength $open_pins]"
# Metal3 lanes over the rows of spares laid out again, where no clock net
# runs
set kept_lanes 0
dict for {key span} $lanes {
  lassign $key y0 y1
  lassign $span x0 x1
  if {[dict exists $clock_in "lane [microns $y0]"]} {
    continue
  }
  lappend keepouts [odb::dbObstruction_create $block $layer3 $x0 $y0 $x1 $y1]
  incr kept_lanes
}
puts "Metal3 lanes kept over rows of spares laid out again: $kept_lanes of [dict size $lanes]"
set cleared [dict keys $covering]

# A planted fault of the stage's own checks edits the database here, in a
# scratch copy of the stage (make access-bad).
if {[info exists ::env(STAGE_FAULT)]} {
  source $::env(STAGE_FAULT)
}

proc clock_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set wires [$net getName] [lsort [lmap item [net_shapes $net] {
        list [[lindex $item 0] getName] {*}[lrange $item 1 end]}]]
    }
  }
  return $wires
}

set wires_before [clock_wires]
# The spares laid out again stand on free sites and are fixed, so the
# legalizer leaves them. The nets routed again lose their wires, the global router gives them
# routes and the detailed router routes them; diodes go where the new routes
# break the antenna rules. The router may move other wires to clear its
# markers, clock wires among them, which the stage reports; the clock
# targets are judged on the final layout.
proc access_route {cells_before nets_before out} {
  set block [ord::get_db_block]
  # any other changed cell is legalized alone, as in the recovery
  set changed {}
  dict for {name cell} [cells] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      lappend changed $name
    }
  }
  set locked [lock_cells_except $changed]
  detailed_placement
  unlock_cells $locked
  check_placement
  set changes [cell_changes $cells_before [cells]]
  set rerouted {}
  dict for {name pins} [nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER)
  set antennas [check_antennas -report_file $out/antennas.txt]
  if {$antennas > 0} {
    set locked [lock_cells_except {}]
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    unlock_cells $locked
    check_placement
    global_connect
    detailed_route -output_drc $out/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER)
    set antennas [check_antennas -report_file $out/antennas.txt]
  }
  set changes [cell_changes $cells_before [cells]]
  dict create added [dict get $changes added] resized [dict get $changes resized] \
    moved [dict get $changes moved] removed [dict get $changes removed] rerouted $rerouted antennas $antennas
}

set routed [access_route $cells_before $nets_marked $out]
remove_keepouts $keepouts
set route_check [route_check_clean $out]
if {[dict get $route_check cured]} {
  # the router ran once more: its diodes and moves count with the rest
  set changes [cell_changes $cells_before [cells]]
  foreach label {added resized moved removed} {
    dict set routed $label [dict get $changes $label]
  }
  dict set routed antennas [check_antennas -report_file $out/antennas.txt]
}
set wires_after [clock_wires]
set clock_wires_changed 0
dict for {name shapes} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shapes} {
    incr clock_wires_changed
  }
}
global_connect
save_stage 11_spare_access

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/output.spef
read_parasitics $out/output.spef
set after [access_figures]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/setup_ends.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/hold_$corner.txt
}

set faults [violations $after]
set tree_changes [clock_tree_changes before $tree_before after [clock_tree]]
if {[llength $tree_changes]} {
  lappend faults "the clock tree changed in [llength $tree_changes] lines"
}
set cells_after [cells]
set others {}
foreach label {added resized moved removed} {
  foreach name [dict get $routed $label] {
    if {$label eq "moved" && $name in $moved_spares} {
      continue
    }
    if {$label eq "added" && [lindex [dict get $cells_after $name] 0] eq $::env(ANTENNA_DIODE)} {
      continue
    }
    lappend others "$label $name"
  }
}
if {[llength $others]} {
  lappend faults "[llength $others] other cells changed ([join [lrange $others 0 4] {, }])"
}
if {[dict get $routed antennas] > 0} {
  lappend faults "[dict get $routed antennas] antenna violations"
}
if {[dict get $route_check left] > 0} {
  lappend faults "[dict get $route_check left] router violations left"
}

set channel [open $reports/spare_access.txt w]
puts $channel [format "%-26s %10s %10s" figure before after]
dict for {name value} $before {
  puts $channel [format "%-26s %10s %10s" $name $value [dict get $after $name]]
}
puts $channel ""
puts $channel "spares laid out again: [llength $moved_spares]"
puts $channel "spare pins and places cleared: [llength $cleared]"
foreach label {added resized moved removed} {
  puts $channel "cells $label: [llength [dict get $routed $label]]"
}
puts $channel "nets rerouted: [dict size [dict get $routed rerouted]]"
puts $channel "clock tree: [expr {[llength $tree_changes] ? "changed" : "unchanged"}]"
puts $channel "clock nets with changed wires: $clock_wires_changed"
puts $channel "antenna violations: [dict get $routed antennas]"
puts $channel "router violations once the keep-outs were gone: [dict get $route_check found], left: [dict get $route_check left]"
close $channel

if {[llength $faults]} {
  error "spare access failed: [join $faults {; }]"
}
