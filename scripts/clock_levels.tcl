set corner $::env(CLOCK_CORNER)
set libs $::env(CLOCK_LIBS)
set sdc $::env(SDC_FUNC)
set output $::env(CLOCK_LEVELS_OUT)
set root_port clk

proc stop {message} {
  puts "FAIL $message"
  puts "clock levels not written"
  exit 1
}

# inputs
# With CLOCK_DATABASE the routed database is read in the layout tool and the
# wire lengths come from its routes, with no arrivals. Otherwise the static
# timer reads the hand-off netlist and parasitics, and the arrivals are
# those of sign-off.
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : ""}]
if {$database ne ""} {
  set inputs [list $database]
} else {
  set netlist $::env(CLOCK_NETLIST)
  set spef $::env(CLOCK_SPEF)
  set inputs [list $netlist $spef]
}
if {[llength $libs] == 0} {
  stop "no Liberty file given for $corner"
}
foreach file [concat $inputs [list $sdc] $libs] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  if {$database ne ""} {
    read_db $database
  } else {
    read_verilog $netlist
    link_design $::env(TOP)
    read_spef $spef
  }
} message]} {
  stop "reading the inputs: $message"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

if {$database eq ""} {
  with_output_to_variable missing {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $missing -> unannotated]} {
    stop "unparsed annotation report"
  }
  puts "corner $corner, netlist $netlist, parasitics $spef, $unannotated unannotated drivers"
} else {
  set block [ord::get_db_block]
  set microns [[$block getTech] getDbUnitsPerMicron]
  puts "corner $corner, database $database"
}

# trace the tree
# A level's cells are those whose input is driven from the level above.
# Inverting cells swap the edge, so the arrival kept at each pin is that of
# the edge launched by the rising edge at the port.
set port [get_ports -quiet $root_port]
if {$port eq ""} {
  stop "no port $root_port"
}
set table [open $output w]
puts $table [join {kind name master level fanout net arrival_ns wire_um parent} "\t"]
set frontier [list [list [get_nets $root_port] 0 $root_port]]
set level 0
set cells 0
set sinks 0
set visited [dict create]
while {[llength $frontier]} {
  incr level
  set following {}
  foreach item $frontier {
    lassign $item net inverted parent
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $load]
      set name [get_full_name $instance]
      set master [get_property $instance ref_name]
      set lib_cell [get_lib_cells -quiet -of_objects $instance]
      set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
      set clocked {}
      foreach pin $outputs {
        if {[llength [get_property $pin clocks]]} {
          lappend clocked $pin
        }
      }

      # registers, macros and any other load end the path
      if {[llength $clocked] == 0} {
        set edge [expr {$inverted ? "fall" : "rise"}]
        set arrival [expr {$database ne "" ? "-" : [get_property $load arrival_max_$edge]}]
        if {$lib_cell ne "" && [get_property $lib_cell is_memory]} {
          set kind macro
        } elseif {[llength [get_property $load clocks]] && [get_property $load is_register_clock]} {
          set kind [expr {[string match spare_g*_flop_* $name] ? "spare" : "register"}]
        } else {
          set kind other
        }
        if {$inverted} {
          set kind "$kind/inverted"
        }
        puts $table [join [list $kind [get_full_name $load] $master $level 0 - $arrival - $parent] "\t"]
        incr sinks
        continue
      }
      if {[dict exists $visited $name]} {
        stop "$name is reached twice"
      }
      dict set visited $name 1
      if {[llength $clocked] != 1} {
        stop "$name drives [llength $clocked] clock outputs"
      }
      set out [lindex $clocked 0]
      set out_net [get_nets -of_objects $out]
      set flips [expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}]
      set out_inverted [expr {$inverted ^ $flips}]
      set edge [expr {$out_inverted ? "fall" : "rise"}]
      set arrival [get_property $out arrival_max_$edge]
      if {$database ne ""} {
        set arrival -
      }
      set fanout [llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]]
      set wire -
      if {$database ne ""} {
        set route [[$block findNet [get_full_name $out_net]] getWire]
        if {$route eq "NULL"} {
          stop "clock net [get_full_name $out_net] has no route"
        }
        set wire [format %.2f [expr {double([$route getLength]) / $microns}]]
      }
      puts $table [join [list cell $name $master $level $fanout [get_full_name $out_net] $arrival $wire $parent] "\t"]
      incr cells
      lappend following [list $out_net $out_inverted $name]
    }
  }
  set frontier $following
}
close $table

if {$cells == 0 || $sinks == 0} {
  stop "the $root_port tree has $cells cells and $sinks sinks"
}
puts "$root_port $corner: $cells clock cells, $sinks sinks, [expr {$level - 1}] levels, written to $output"
