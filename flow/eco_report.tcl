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
