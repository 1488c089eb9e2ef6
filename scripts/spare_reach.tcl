set out $::env(SPARE_REACH_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $out/route_input.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc special_wiring {block} {
  set wiring [dict create]
  foreach net [$block getNets] {
    set boxes {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend boxes "[$via getName] [$box getViaXY]"
        } else {
          lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    if {[llength $boxes]} {
      dict set wiring [$net getName] [lsort $boxes]
    }
  }
  return $wiring
}

set touched [lsort -unique [lmap name [read_lines $out/touched.txt] {string map {\\ {}} $name}]]
set trial_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the trial is not in the design"
  }
  lappend trial_nets $net
}

# every other net held as special wiring, as the change stage does
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string map {\\ {}} [$net getName]] in $touched || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# dead ends of the tie nets on held layers
set own {}
foreach line [read_lines $out/stubs.txt] {
  if {$line eq ""} {
    continue
  }
  lassign $line name kind
  if {![dict exists $own $name]} {
    dict set own $name [odb::dbSWire_create [$block findNet $name] ROUTED]
  }
  if {$kind eq "via"} {
    lassign $line - - via x y
    odb::dbSBox_create [dict get $own $name] [$tech findVia $via] $x $y NONE
  } elseif {$kind eq "rect"} {
    lassign $line - - layer x1 y1 x2 y2
    odb::dbSBox_create [dict get $own $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  } else {
    error "unparsed line in stubs.txt: $line"
  }
}
puts "nets held: $held, trial and tie nets: [llength $trial_nets], held dead ends on [dict size $own] of them"
set before [special_wiring $block]

# trial pins by group, and the net that each is on
set group_of {}
set home {}
foreach net $trial_nets {
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[regexp {^spare_g(\d+)_} $key -> group] && [string match *_reach [$net getName]]} {
      dict set group_of $key $group
      dict set home $key $net
    }
  }
}

proc iterm_of {key} {
  lassign [split $key /] inst pin
  [[ord::get_db_block] findInst $inst] findITerm $pin
}

# A net of one pin is never entered, so a pin goes on a net of its group
# that holds another pin.
proc join_group {key} {
  set iterm [iterm_of $key]
  set net [dict get $::home $key]
  if {![llength [$net getITerms]]} {
    dict for {other candidate} $::home {
      if {[dict get $::group_of $other] == [dict get $::group_of $key] && [llength [$candidate getITerms]]} {
        set net $candidate
        break
      }
    }
  }
  $iterm connect $net
  dict set ::home $key $net
}

# The router stops at the first pin that it cannot enter and names the
# pins that have no way in, so each of them is taken off its net and the
# route is tried again.
proc route_trial {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::out/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -no_timing} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set named {}
  foreach key [lsort -unique [regexp -all -inline {spare_g\d+_\w+/\w+} $text]] {
    if {[dict exists $::home $key] && [[iterm_of $key] getNet] ne "NULL"} {
      lappend named $key
    }
  }
  if {![llength $named]} {
    error "the router failed at no pin of the trial: $message"
  }
  return $named
}

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_net_routing -layers $::env(FIX_ROUTING_LAYERS) [get_nets [lmap net $trial_nets {$net getName}]]
global_route -congestion_report_file $out/congestion.rpt

set taken {}
set round 0
while {[llength [set named [route_trial]]]} {
  incr round
  foreach key $named {
    [iterm_of $key] disconnect
    lappend taken $key
  }
  foreach key [dict keys $home] {
    set iterm [iterm_of $key]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      $iterm disconnect
      join_group $key
    }
  }
  puts "round $round: [llength $named] pins taken off, [llength $taken] in all"
}

# Each pin taken off must also fail alone, on a net of its group with the
# rest routed, before it counts as not reached.
set unreached {}
foreach key $taken {
  join_group $key
  set named [route_trial]
  if {$key in $named} {
    [iterm_of $key] disconnect
    lappend unreached $key
  } elseif {[llength $named]} {
    error "pins that the router entered before now fail: $named"
  }
}
if {[llength $taken]} {
  if {[llength [route_trial]]} {
    error "the route failed again once the pins that fail alone were taken off"
  }
}
puts "pins taken off: [llength $taken], failing alone: [llength $unreached]"

set channel [open $out/trial.txt w]
dict for {key net} $home {
  if {[[iterm_of $key] getNet] ne "NULL"} {
    puts $channel "$key [$net getName]"
  }
}
close $channel
set channel [open $out/unreached.txt w]
foreach key $unreached {
  puts $channel $key
}
close $channel

# held wiring against its state before the router
set after [special_wiring $block]
set channel [open $out/held.txt w]
puts $channel "held nets: [dict size $before]"
dict for {name boxes} $before {
  if {![dict exists $after $name]} {
    puts $channel "FAIL held wire of $name is gone"
  } elseif {[dict get $after $name] ne $boxes} {
    puts $channel "FAIL held wire of $name moved"
  }
}
dict for {name boxes} $after {
  if {![dict exists $before $name]} {
    puts $channel "FAIL held wire of $name is new"
  }
}
close $channel

# only the trial and tie nets keep wire in the result
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}
write_def $out/routed.def
