set build $::env(BUILD_DIR)

proc read_libraries {} {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
}

# a stage starts from the database of the one before it
proc load_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_mission_constraints
  free_test_inputs
  read_wire_rc
}

# Sign-off times the slow corner with the extracted capacitance raised by
# RC_SCALE_SLOW and the fast one with it lowered by RC_SCALE_FAST, because
# the extraction rules hold one nominal model. The estimates of every stage
# take the same scale, or repair leaves weak drivers on long nets that only
# sign-off sees as slow.
proc read_wire_rc {{corners {}}} {
  set channel [open $::env(RC_FILE)]
  set lines [split [read $channel] \n]
  close $channel
  if {![llength $corners]} {
    set scales [list {} $::env(RC_SCALE_SLOW)]
  } else {
    set scales {}
    foreach corner $corners {
      lappend scales $corner $::env(RC_SCALE_[string toupper $corner])
    }
  }
  set commands 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    foreach {corner scale} $scales {
      set scaled {}
      set next {}
      foreach word $arguments {
        if {$next eq "-capacitance"} {
          set word [expr {$word * $scale}]
        }
        lappend scaled $word
        set next $word
      }
      if {$corner ne ""} {
        lappend scaled -corner $corner
      }
      $command {*}$scaled
    }
    incr commands
  }
  if {!$commands} {
    error "no wire parasitics in $::env(RC_FILE)"
  }
}

proc read_mission_constraints {} {
  read_sdc $::env(SDC_FUNC)
}

# The layout leaves scan_en and test_mode free, so that scan_en gets a
# buffer tree of its own and shift paths are repaired too. Sign-off holds
# them in each mode.
proc free_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# hooks hold what only the chosen router can do, and may be absent
proc run_hook {name} {
  set hook $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Cells that repair adds join no group, so the legalizer would push them out
# of a placement region even where repair put them inside. Each one that
# stands inside a region joins that region's group.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "cells that joined a region: $joined"
}
