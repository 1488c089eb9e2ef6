set corners $::env(VIEW_CORNERS)
if {[llength $corners]} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# The delivered constraints are read back on the delivered netlist alone.
if {$::env(VIEW) eq "reread"} {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(TOP)
} else {
  read_db $::env(VIEW_DATABASE)
}

# constraints of the routed design, with its clock tree built, on the
# parasitics of each corner
proc read_routed_constraints {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

set output $::env(VIEW_OUT)
switch $::env(VIEW) {
  abstract {
    # Every layer that the block uses is closed over the whole die, so the
    # chip routes over it on TopMetal2 alone and reaches the pins from outside.
    write_abstract_lef -bloat_occupied_layers $output
  }
  netlist {
    # Fill cells have no logic and no pins but their supplies.
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $output
  }
  model {
    if {[llength $corners] != 1} {
      error "a timing model takes one corner, not $corners"
    }
    read_routed_constraints $corners
    write_timing_model -library_name [file rootname [file tail $output]] $output
  }
  constraints {
    read_routed_constraints $corners
    write_sdc -digits 4 $output
  }
  reread {
    foreach corner $corners {
      read_spef -corner $corner $::env(VIEW_SPEF_$corner)
    }
    read_sdc $::env(VIEW_SDC)
    report_checks -path_delay min_max -format end > $output
  }
  default {
    error "no view named $::env(VIEW)"
  }
}
