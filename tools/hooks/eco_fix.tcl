# markers of the router's own checker, and opens of the metal alone
detailed_route -check_only -output_drc $::out/drc.rpt
set channel [open $::out/drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set wiring [check_wiring]
set channel [open $::out/checks.txt a]
puts $channel "router markers: $markers"
puts $channel "wiring faults: $wiring"
close $channel
if {$markers > 0} {
  lappend ::faults "$markers router markers"
}
if {$wiring > 0} {
  lappend ::faults "$wiring wiring faults"
}
