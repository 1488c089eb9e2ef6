set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# constraints of the routed design, with its clock tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set output $::env(VIEW_OUT)
switch $::env(VIEW) {
  abstract {
    # Every layer that the block uses is closed over the whole die, so the
    # chip routes over it on TopMetal2 alone and reaches the pins from outside.
    write_abstract_lef -bloat_occupied_layers $output
  }
  model {
    if {[llength $corners] != 1} {
      error "a timing model takes one corner, not $corners"
    }
    write_timing_model -library_name [file rootname [file tail $output]] $output
  }
  constraints {
    write_sdc -digits 4 $output
  }
  default {
    error "no view named $::env(VIEW)"
  }
}
