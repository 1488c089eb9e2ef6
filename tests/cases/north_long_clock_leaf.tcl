# The latest clk flop of a copy of the revision is moved as far as the core
# allows from the buffer that drives its clock, legalized there, and every
# net of it is routed again, so that the database and the parasitics that
# the clock tree check reads both carry the long leaf. On real wires a leaf
# of 2.7 to 2.9 mm added only 0.2 to 0.5 ns at the slow corner, so the flop
# that already arrives last is the one moved.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

set latest ""
set latest_arrival -1
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest $inst
    set latest_arrival $arrival
  }
}
if {$latest eq ""} {
  error "no clk flop in $::env(CLOCK_DATABASE)"
}
set leaf [[$latest findITerm CLK] getNet]
set driver ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
# The flop goes where the fill cell farthest from its clock buffer stands,
# so that the legalizer finds room there once the fill around it is gone.
lassign [$driver getLocation] x y
set far_distance -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lassign [$inst getLocation] fill_x fill_y
    set distance [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far_x $fill_x
      set far_y $fill_y
    }
  }
}
$latest setLocation $far_x $far_y
$latest setPlacementStatus PLACED
puts [format "moved %s (clock at %.3f ns) to (%d, %d), away from %s at (%d, %d)" [$latest getName] \
  $latest_arrival $far_x $far_y [$driver getName] $x $y]

# fill within 20 um of the flop makes room for it, and every other cell is
# locked while it is legalized
set box [$latest getBBox]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS) && [$other xMax] > [$box xMin] - $reach \
    && [$other xMin] < [$box xMax] + $reach && [$other yMax] > [$box yMin] - $reach \
    && [$other yMin] < [$box yMax] + $reach} {
    odb::dbInst_destroy $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $latest && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -start_incremental
foreach iterm [$latest getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -top_routing_layer $::env(TOP_ROUTING_LAYER)
if {[$leaf getWire] eq "NULL"} {
  error "[$leaf getName] has no wire after routing"
}
puts [format "%s routed again, %.1f um" [$leaf getName] \
  [expr {[[$leaf getWire] getLength] / double([$block getDbUnitsPerMicron])}]]

write_db $::env(CLOCK_BAD_DATABASE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_BAD_SPEF)
