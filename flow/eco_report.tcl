# The extraction rules hold one nominal model, so one file serves both
# corners.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_value {command} {
  with_output_to_variable text {{*}$command -digits 3}
  lindex $text end
}

proc violations {figures} {
  set found {}
  dict for {name value} $figures {
    if {([string match *WNS* $name] && $value < 0) || ([string match *violations $name] && $value > 0)} {
      lappend found "$name $value"
    }
  }
  return $found
}

# each clock net with its pins, and each cell that drives one
proc clock_tree {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend lines [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
          [$inst getOrient]]
      }
    }
    lappend lines [list net [$net getName] {*}[lsort $pins]]
  }
  lsort $lines
}

# the lines that one tree holds and the other does not, each with its label
proc clock_tree_changes {label_a tree_a label_b tree_b} {
  set changes {}
  foreach {label lines others} [list $label_a $tree_a $tree_b $label_b $tree_b $tree_a] {
    set known [dict create {*}[concat {*}[lmap line $others {list $line 1}]]]
    foreach line $lines {
      if {![dict exists $known $line]} {
        lappend changes "clock $label: $line"
      }
    }
  }
  return $changes
}

# Clock nets and the cells that drive them become dont_touch, so that repair
# changes nothing of the frozen tree. Returns what was set, to be released.
proc hold_clock_tree {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      lappend held $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
          lappend held [$iterm getInst]
        }
      }
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $held
}

proc release_clock_tree {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Every placed cell but the named ones is locked, so that the legalizer moves
# only those. Returns the locked cells, which are placed again afterwards.
proc lock_cells_except {names} {
  set free [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells before and after are dicts of name to master and place. The result
# sorts the names that differ into added, resized, moved and removed.
proc cell_changes {before after} {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $before $name] ne $cell} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# spare cells among the changes, which no ECO may touch before a change of
# function uses them
proc spare_changes {changes} {
  set found {}
  dict for {label names} $changes {
    foreach name $names {
      if {[string match spare_* $name]} {
        lappend found "$label $name"
      }
    }
  }
  return $found
}

# every placed cell but filler, with its master and place
proc cells {} {
  set fill $::env(FILL_CELLS)
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $fill} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

proc nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Changed cells are legalized alone, and the nets of changed cells and the
# nets with new pins are routed again, with diodes where the new routes break
# the antenna rules. Returns the changes, the rerouted nets and the antenna
# count.
proc route_changes {cells_before nets_before out} {
  set block [ord::get_db_block]
  # legalize the new, resized and moved cells alone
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

  # nets of the changed cells and nets with new pins lose their wires
  set cells_after [cells]
  set changes [cell_changes $cells_before $cells_after]
  foreach label {added resized moved removed} {
    set $label [dict get $changes $label]
  }
  set rerouted {}
  dict for {name pins} [nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  foreach name [concat $added $resized $moved] {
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

  # Diodes go where the new routes break the antenna rules. Every other cell
  # is locked, so that only the diodes can move.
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
  dict create added $added resized $resized moved $moved removed $removed rerouted $rerouted \
    antennas $antennas
}
