source flow/common.tcl
set out $::env(FIX_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_libraries
read_def $out/route_input.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc plain {name} {
  string map {\\ {}} $name
}

set channel [open $out/touched.txt]
set touched [lsort -unique [lmap name [split [string trim [read $channel]] \n] {plain $name}]]
close $channel
set changed_nets {}
foreach net [$block getNets] {
  if {[plain [$net getName]] in $touched} {
    lappend changed_nets $net
  }
}
if {[llength $changed_nets] != [llength $touched]} {
  error "[llength $changed_nets] of [llength $touched] changed nets found in the design"
}

# Every other net is held as special wiring, which the router never moves,
# because it reroutes neighbours to make room even where they are
# dont_touch.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [plain [$net getName]] in $touched || [$net getWire] eq "NULL"} {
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

# The dead ends of changed nets on held layers stay as special wiring of
# their own net, or the router would take them off.
set channel [open $out/stubs.txt]
set stubs [split [string trim [read $channel]] \n]
close $channel
set own {}
foreach line $stubs {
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
  } else {
    lassign $line - - layer x1 y1 x2 y2
    odb::dbSBox_create [dict get $own $name] [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
}
puts "nets held: $held, changed nets: [llength $changed_nets], held dead ends on [dict size $own] of them"

set_routing_layers -signal $::env(ROUTING_LAYERS)
set_net_routing -layers $::env(FIX_ROUTING_LAYERS) [get_nets [lmap net $changed_nets {$net getName}]]
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -top_routing_layer $::env(TOP_ROUTING_LAYER) -no_timing

# Only the changed nets go on: the special wiring made above is taken off
# again, and the splice puts every other net back as it was.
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
write_def $out/routed_changed.def
