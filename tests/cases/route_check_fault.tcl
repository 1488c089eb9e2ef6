# Planted fault of the route check that the stages routing with keep-outs
# run once the keep-outs are gone (flow/spare_keepout.tcl). On the spare
# access stage's database a Metal2 obstruction is laid over the first
# routed Metal2 wire of a signal net, taken in name order; the check must
# count it with that net named. A report with a line of an unknown form
# must stop the check.
source flow/spare_keepout.tcl
read_db $::env(ROUTE_CHECK_DB)
set out $::env(ROUTE_CHECK_OUT)
file mkdir $out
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
lassign $planted name x0 y0 x1 y1
odb::dbObstruction_create $block $layer2 $x0 $y0 $x1 $y1
set report $out/planted.rpt
file delete -force $report
drt::check_drc -output_file $report
set count [route_violations $report]
set channel [open $report]
set text [read $channel]
close $channel
if {$count < 1 || [string first "net:$name " $text] < 0} {
  puts "FAIL the route check found $count violations with the planted obstruction over net $name"
  exit 1
}
puts "route check found $count violations with the planted obstruction over net $name"

set bad $out/unread.rpt
set channel [open $bad w]
puts -nonewline $channel $text
puts $channel "violation count: $count"
close $channel
if {![catch {route_violations $bad} message]} {
  puts "FAIL the report with an unread line gave $message"
  exit 1
}
puts "the report with an unread line stopped the check: $message"
