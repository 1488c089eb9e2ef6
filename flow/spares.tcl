source flow/common.tcl
load_stage 6_scan

set block [ord::get_db_block]
set db [ord::get_db]
set grid [dbu $::env(SPARE_GRID)]
set clearance [dbu $::env(SPARE_CLEARANCE)]
set plan_reach [dbu $::env(SPARE_PLAN_REACH)]
set fill_reach [dbu $::env(SPARE_FILL_REACH)]

# The sites are chosen on legal places, because global placement leaves
# some registers on top of macros, up to 130 um from where they end.
detailed_placement

# clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  [lindex [$net getBTerms] 0] getName
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# listed registers, each with its clock
set targets {}
set matched [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  foreach pattern $::env(SPARE_TARGETS) {
    if {[string match $pattern [$inst getName]]} {
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$clock ni {clk ring_clk}} {
        error "register [$inst getName] has no clock port behind it ($clock)"
      }
      lappend targets [list {*}[center $inst] $clock]
      dict incr matched $pattern
      break
    }
  }
}
foreach pattern $::env(SPARE_TARGETS) {
  if {![dict exists $matched $pattern]} {
    error "no register matches $pattern"
  }
}
puts "listed registers: [llength $targets]"

# sites on the rows, clear of every macro and of the core edge
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
set sites {}
for {set x [expr {[$core xMin] + $clearance}]} {$x <= [$core xMax] - $clearance} {incr x $grid} {
  for {set y [expr {[$core yMin] + $clearance}]} {$y <= [$core yMax] - $clearance} {incr y $grid} {
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend sites [list $x $y]
    }
  }
}
puts "candidate sites: [llength $sites]"

# registers by square of the plan's reach, to find those near a site fast
set buckets [dict create]
set index 0
foreach target $targets {
  lassign $target x y
  dict lappend buckets [list [expr {$x / $plan_reach}] [expr {$y / $plan_reach}]] $index
  incr index
}
set reach_squared [expr {double($plan_reach) * $plan_reach}]
set near {}
foreach site $sites {
  lassign $site x y
  set bx [expr {$x / $plan_reach}]
  set by [expr {$y / $plan_reach}]
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach member [dict get $buckets $key] {
        lassign [lindex $targets $member] tx ty
        if {($tx - $x) ** 2 + ($ty - $y) ** 2 <= $reach_squared} {
          lappend found $member
        }
      }
    }
  }
  lappend near $found
}

# first rule: each time the site that reaches the most registers not yet
# reached
set covered [lrepeat [llength $targets] 0]
set left [llength $targets]
set chosen {}
while {$left > 0} {
  set best -1
  set best_count 0
  set site_index 0
  foreach found $near {
    set count 0
    foreach member $found {
      if {![lindex $covered $member]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $site_index
      set best_count $count
    }
    incr site_index
  }
  if {$best < 0} {
    error "$left listed registers lie beyond $::env(SPARE_PLAN_REACH) um of every site"
  }
  set clocks {}
  foreach member [lindex $near $best] {
    lappend clocks [lindex $targets $member 2]
    if {![lindex $covered $member]} {
      lset covered $member 1
      incr left -1
    }
  }
  lappend chosen [list {*}[lindex $sites $best] [lsort -unique $clocks]]
}
set first_rule [llength $chosen]

# second rule: rows outside the lane band within reach of a group
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [instances_matching u_ingest_sp.u_half0_*] {
  set band_south [expr {max($band_south, [[$inst getBBox] yMax])}]
}
foreach inst [instances_matching u_ingest_sp.u_half1_*] {
  set band_north [expr {min($band_north, [[$inst getBBox] yMin])}]
}
set fill_squared [expr {double($fill_reach) * $fill_reach}]
foreach site $sites {
  lassign $site x y
  if {$y >= $band_south && $y <= $band_north} {
    continue
  }
  set reached 0
  foreach group $chosen {
    lassign $group gx gy
    if {($gx - $x) ** 2 + ($gy - $y) ** 2 <= $fill_squared} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend chosen [list $x $y clk]
  }
}
puts "spare groups: $first_rule by the listed registers, [expr {[llength $chosen] - $first_rule}] by the rows"

# the cells of one group, with a flop for each clock that its registers use
set logic {}
set ties {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] master count
  for {set k 0} {$k < $count} {incr k} {
    if {[regexp {^sg13g2_tie} $master]} {
      lappend ties $master
    } else {
      lappend logic $master
    }
  }
}

# The kit cell's name loses its prefix and drive, and an index follows.
proc spare_name {group master index} {
  regsub {^sg13g2_} $master {} kind
  regsub {_\d+$} $kind {} kind
  format "spare_g%02d_%s_%d" $group $kind $index
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set plan [open $build/spares.txt w]
puts $plan "group name master x_um y_um"
set spares {}
set group 0
foreach site $chosen {
  lassign $site x y clocks
  incr group
  set members {}
  set counts [dict create]
  foreach master $logic {
    dict incr counts $master
    lappend members [list [spare_name $group $master [expr {[dict get $counts $master] - 1}]] $master]
  }
  foreach clock $clocks {
    lappend members [list [format "spare_g%02d_flop_%s" $group $clock] $::env(SPARE_FLOP) $clock]
  }

  # two rows of cells about the site, legalized below
  set width 0
  foreach member $members {
    incr width [[$db findMaster [lindex $member 1]] getWidth]
  }
  set placed 0
  set cells {}
  foreach member $members {
    lassign $member name master clock
    set master_object [$db findMaster $master]
    set inst [odb::dbInst_create $block $master_object $name]
    set row [expr {2 * $placed >= $width}]
    set offset [expr {$row ? $placed - $width / 2 : $placed}]
    $inst setLocation [expr {$x - $width / 4 + $offset}] [expr {$y - $row_height + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr placed [$master_object getWidth]
    lappend cells [list $inst $clock]
  }

  # Inputs go low, at most 8 on one tie, and each flop's reset goes high.
  set low_nets {}
  set low_loads 0
  set high_net ""
  foreach cell $cells {
    lassign $cell inst clock
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[[$inst getMaster] getName] eq $::env(SPARE_DIODE)} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
        continue
      }
      if {$pin eq "RESET_B"} {
        if {$high_net eq ""} {
          set high_net [odb::dbNet_create $block [format "spare_g%02d_high" $group]]
          set tie [odb::dbInst_create $block $high_master [format "spare_g%02d_tie_high" $group]]
          [$tie findITerm L_HI] connect $high_net
          lappend cells [list $tie ""]
        }
        $iterm connect $high_net
        continue
      }
      if {$low_loads % 8 == 0} {
        set index [llength $low_nets]
        lappend low_nets [odb::dbNet_create $block [format "spare_g%02d_low_%d" $group $index]]
        set tie [odb::dbInst_create $block $low_master [format "spare_g%02d_tie_low_%d" $group $index]]
        [$tie findITerm L_LO] connect [lindex $low_nets end]
        lappend cells [list $tie ""]
      }
      $iterm connect [lindex $low_nets end]
      incr low_loads
    }
  }
  set tie_count [expr {[llength $low_nets] + ($high_net ne "")}]
  if {$tie_count > [llength $ties]} {
    error "group $group needs $tie_count tie cells, more than the mix holds ([llength $ties])"
  }

  # ties stand beside the group's first cell
  foreach cell $cells {
    lassign $cell inst
    if {[$inst getPlacementStatus] ne "PLACED"} {
      $inst setLocation [expr {$x - $width / 4}] [expr {$y + $row_height}]
      $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 1
    lappend spares $inst
    lassign [$inst getLocation] cx cy
    puts $plan [format "%d %s %s %.3f %.3f" $group [$inst getName] [[$inst getMaster] getName] \
      [microns $cx] [microns $cy]]
  }
  foreach net [concat $low_nets [expr {$high_net eq "" ? {} : [list $high_net]}]] {
    $net setDoNotTouch 1
  }
}
close $plan

# The spares are legalized with every other cell held, and stay FIRM from
# here on, because the legalizer moves dont_touch cells too. Those in the
# downstream region join it first, or the legalizer pushes them out.
join_regions
set locked [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_g* [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  set inst
}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
check_placement
global_connect

set area 0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "spare cells: %d in %d groups, %.1f um2, %.2f%% of the standard cells, %.2f points of the core" \
  [llength $spares] $group $area [expr {100 * $area / $cell_area}] [expr {100 * $area / $core_area}]]

save_stage 6_spares
