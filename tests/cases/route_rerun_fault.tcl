# Planted fault of the second router run of the route check after the
# keep-outs (flow/spare_keepout.tcl). On the spare access stage's database a
# floating piece of Metal2 of 0.2 by 0.3 um (0.06 um2, under the minimum
# area of 0.144 um2) is added to the first signal net, in name order, with a
# routed Metal2 wire of 2 um or more, 1.4 um beyond that wire's end. With
# the router's run made idle the check must leave the violation; with the
# router it must run again and leave none.
source flow/spare_keepout.tcl
read_db $::env(ROUTE_CHECK_DB)
set out $::env(ROUTE_CHECK_OUT)
file mkdir $out/idle $out/rerun
set block [ord::get_db_block]
set layer2 [[$block getTech] findLayer Metal2]

set planted {}
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $layer2 \
      && max([$shape getDX], [$shape getDY]) >= 2000} {
      set planted [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      break
    }
  }
  if {[llength $planted]} {
    break
  }
}
if {![llength $planted]} {
  puts "FAIL no signal net with a Metal2 wire of 2 um or more"
  exit 1
}

# piece on a net of its own, then moved into the chosen net's wire
lassign $planted name x0 y0 x1 y1
if {$y1 - $y0 > $x1 - $x0} {
  set x [expr {($x0 + $x1) / 2}]
  set piece [list $x [expr {$y1 + 1400}] $x [expr {$y1 + 1500}]]
} else {
  set y [expr {($y0 + $y1) / 2}]
  set piece [list [expr {$x1 + 1400}] $y [expr {$x1 + 1500}] $y]
}
set holder [odb::dbNet_create $block planted_piece]
set wire [odb::dbWire_create $holder]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer2 ROUTED
$encoder addPoint {*}[lrange $piece 0 1]
$encoder addPoint {*}[lrange $piece 2 3]
$encoder end
[[$block findNet $name] getWire] append $wire
odb::dbNet_destroy $holder
puts "planted a Metal2 piece on net $name from ([join [lrange $piece 0 1] {, }]) to ([join [lrange $piece 2 3] {, }]) dbu"

proc planted_found {out name} {
  set channel [open $out/route_check_found.rpt]
  set text [read $channel]
  close $channel
  expr {[string first "violation type: Min Area" $text] >= 0 && [string first "net:$name" $text] >= 0}
}

# router run made idle
rename detailed_route router_run
proc detailed_route {args} {
  puts "detailed_route made idle"
}
set idle [route_check_clean $out/idle]
rename detailed_route {}
rename router_run detailed_route
if {[dict get $idle found] < 1 || ![planted_found $out/idle $name]} {
  puts "FAIL the route check found [dict get $idle found] violations with the planted piece, none of Min Area on net $name"
  exit 1
}
if {![dict get $idle cured] || [dict get $idle left] < 1 || [file exists $out/idle/route_cure.rpt]} {
  puts "FAIL with the router run made idle the route check gave $idle"
  exit 1
}
puts "with the router run made idle the route check left [dict get $idle left] of [dict get $idle found] violations"

# router run again
set rerun [route_check_clean $out/rerun]
if {[dict get $rerun found] < 1 || ![planted_found $out/rerun $name]} {
  puts "FAIL the route check found [dict get $rerun found] violations with the planted piece, none of Min Area on net $name"
  exit 1
}
if {![dict get $rerun cured] || ![file exists $out/rerun/route_cure.rpt] || [dict get $rerun left] != 0} {
  puts "FAIL with the router run again the route check gave $rerun"
  exit 1
}
puts "the router ran again and cleared [dict get $rerun found] violations of the planted piece on net $name, 0 left"
