# Held Metal2 over a spare gate's output left no place for a Via1 in the
# metal-only change of release 1.2, so while the router runs, Metal2 is kept
# off every unused spare output by a margin. The keep-outs are taken away
# again before the database is written.
proc spare_keepouts {} {
  set margin [dbu $::env(SPARE_OUTPUT_KEEPOUT)]
  if {$margin <= 0} {
    return {}
  }
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer Metal2]
  set keepouts {}
  foreach inst [instances_matching spare_g*] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  puts "Metal2 kept off unused spare outputs: [llength $keepouts]"
  return $keepouts
}

proc remove_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# The router works round the keep-outs, and where a keep-out leaves no room
# for a patch it can leave a short piece of metal under the minimum area,
# which it reports against the keep-out and sign-off finds once the
# keep-out is gone. So once the keep-outs are taken away the design is
# checked again; where violations are left the router runs once more,
# with no keep-out, and the design is checked a last time. Returns a dict:
# found (before any cure), left (after it) and cured (1 when the router ran
# again). A report that is missing or holds a line of an unknown form fails
# the stage.
proc route_violations {report} {
  if {![file exists $report]} {
    error "route check: no report $report"
  }
  set channel [open $report]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {![regexp {^\s+(srcs:|bbox =)} $line] && [string trim $line] ne ""} {
      close $channel
      error "route check: unread line in $report: $line"
    }
  }
  close $channel
  return $count
}

proc route_check_clean {out} {
  set report $out/route_check.rpt
  file delete -force $report
  drt::check_drc -output_file $report
  set found [route_violations $report]
  set cured 0
  set left $found
  if {$found > 0} {
    puts "route check: $found violations once the keep-outs are gone; the router runs again"
    file copy -force $report $out/route_check_found.rpt
    detailed_route -output_drc $out/route_cure.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER)
    set cured 1
    file delete -force $report
    drt::check_drc -output_file $report
    set left [route_violations $report]
  }
  puts "route check: $found violations found, $left left"
  dict create found $found left $left cured $cured
}

# After detailed routing the tie wires and other nets already lie near some
# spare outputs. A stage that routes again keeps Metal2 off each unused
# spare output whose margin no routed Metal2 enters yet, so that its new
# wires take no place on a spare output that detailed routing left free.
proc spare_keepouts_free {} {
  set margin [dbu $::env(SPARE_OUTPUT_KEEPOUT)]
  if {$margin <= 0} {
    return {}
  }
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer Metal2]
  set step [dbu 10]
  set boxes {}
  set buckets [dict create]
  foreach inst [instances_matching spare_g*] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set index [llength $boxes]
      set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      lappend boxes $corners
      lassign $corners x0 y0 x1 y1
      for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
        for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
          dict lappend buckets [list $bx $by] $index
        }
      }
    }
  }
  set taken [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set shapes {}
        lassign [$shape getViaXY] vx vy
        foreach via_box [[$shape getTechVia] getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            lappend shapes [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
              [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        set shapes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        continue
      }
      foreach rect $shapes {
        lassign $rect x0 y0 x1 y1
        for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
          for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
            if {![dict exists $buckets [list $bx $by]]} {
              continue
            }
            foreach index [dict get $buckets [list $bx $by]] {
              lassign [lindex $boxes $index] kx0 ky0 kx1 ky1
              if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
                dict set taken $index 1
              }
            }
          }
        }
      }
    }
  }
  set keepouts {}
  set index 0
  foreach corners $boxes {
    if {![dict exists $taken $index]} {
      lappend keepouts [odb::dbObstruction_create $block $layer {*}$corners]
    }
    incr index
  }
  puts "Metal2 kept off unused spare outputs: [llength $keepouts] of [llength $boxes], the rest already reached by routed Metal2"
  return $keepouts
}
