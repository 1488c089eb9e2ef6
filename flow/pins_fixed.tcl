source flow/common.tcl
load_stage 2_macros

# Every signal pin takes the place, layer and size that the pin list gives,
# so that the layout is a drop-in for the one that the list was written from.
set channel [open $::env(PIN_LIST)]
set count 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 7 || [lindex $line 6] ni {placed fixed}} {
    error "unparsed line of $::env(PIN_LIST): $line"
  }
  lassign $line name layer x y width height status
  set options [expr {$status eq "placed" ? "-placed_status" : ""}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$options
  incr count
}
close $channel
if {$count != [llength [get_ports *]]} {
  error "$::env(PIN_LIST) places $count pins of [llength [get_ports *]] ports"
}

save_stage 3_pins
