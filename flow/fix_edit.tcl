source flow/common.tcl
source flow/corners.tcl
source flow/eco_report.tcl
set out $::env(FIX_DIR)
file mkdir $out
read_corner_libraries
read_db $::env(FIX_DATABASE)
read_constraints_after_tree
read_wire_rc {slow fast}
read_parasitics $::env(FIX_SPEF)
set block [ord::get_db_block]

# the start's cells and clock tree, which the change must leave as they are
set channel [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
set channel [open $out/start_clock.txt w]
puts $channel [join [clock_tree] \n]
close $channel

# edit list: instance, pin and the net that the pin moves to
set channel [open $::env(FIX_EDITS)]
set edits {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    error "edit list line is not instance, pin and net: $line"
  }
  lappend edits $line
}
close $channel
if {![llength $edits]} {
  error "no edits in $::env(FIX_EDITS)"
}

# the start's worst slack through each pin that an edit moves
set channel [open $out/start_paths.txt w]
foreach edit $edits {
  set pin [join [lrange $edit 0 1] /]
  set row [list $pin]
  foreach {side corner} {max slow max fast min slow min fast} {
    lappend row [through_slack $pin $side $corner]
  }
  puts $channel $row
}
close $channel

# Spares and their ties are dont_touch from their stage on. Each cell and
# net that an edit names is released for the edit and held again after it.
set held_instances {}
set held_nets {}
proc release {object list} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    uplevel 1 [list lappend $list $object]
  }
}

set touched {}
set created {}
set moved {}
foreach edit $edits {
  lassign $edit name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  release $inst held_instances
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old held_nets
    lappend touched [$old getName]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  release $net held_nets
  $iterm connect $net
  lappend touched [$net getName]
  lappend moved "$name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]"
}
foreach object [concat $held_instances $held_nets] {
  $object setDoNotTouch 1
}
set touched [lsort -unique $touched]

# the pins that each changed net still reaches, for the trim of its wire
set channel [open $out/terminals.txt w]
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set box [$iterm getBBox]
    puts $channel "$name [join [lsort -unique $layers] ,] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $channel

set channel [open $out/touched.txt w]
puts $channel [join $touched \n]
close $channel
set channel [open $out/moved.txt w]
puts $channel [join $moved \n]
close $channel
write_def $out/edited.def
puts "edits: [llength $edits] pins moved, [llength $created] nets made, [llength $touched] nets changed"
