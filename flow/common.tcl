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
  source $::env(RC_FILE)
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
