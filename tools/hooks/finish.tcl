# markers of the router's own checker, and opens of the metal alone
detailed_route -check_only -output_drc $::reports/final_drc.rpt
set channel [open $::reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set faults [check_wiring]
set channel [open $::reports/final_checks.txt a]
puts $channel "router markers: $markers"
puts $channel "wiring faults: $faults"
close $channel
