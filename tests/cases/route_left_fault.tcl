# Planted fault of the stop on router violations left, sourced by a stage
# that routes with keep-outs before it routes. A Metal2 obstruction is laid
# over the whole of one routed input pin, on the first logic cell in name
# order that is not a spare. Every Via1 onto that pin then shorts the
# obstruction, so neither the stage's routing nor the second run once the
# keep-outs are gone can clear it, and the stage must stop on it.
set fault_block [ord::get_db_block]
set fault_pin {}
foreach fault_name [lsort [lmap fault_inst [$fault_block getInsts] {$fault_inst getName}]] {
  set fault_inst [$fault_block findInst $fault_name]
  if {[[$fault_inst getMaster] getType] ne "CORE" || [string match spare* $fault_name]} {
    continue
  }
  foreach fault_iterm [$fault_inst getITerms] {
    set fault_net [$fault_iterm getNet]
    if {[$fault_iterm getIoType] eq "INPUT" && $fault_net ne "NULL" && [$fault_net getSigType] eq "SIGNAL" \
      && [$fault_net getWire] ne "NULL"} {
      set fault_pin $fault_iterm
      break
    }
  }
  if {$fault_pin ne ""} {
    break
  }
}
if {$fault_pin eq ""} {
  error "planted fault found no routed input pin"
}
set fault_box [$fault_pin getBBox]
odb::dbObstruction_create $fault_block [[$fault_block getTech] findLayer Metal2] \
  [$fault_box xMin] [$fault_box yMin] [$fault_box xMax] [$fault_box yMax]
puts "planted fault: Metal2 obstruction over pin [[$fault_pin getInst] getName]/[[$fault_pin getMTerm] getName]\
 of net [[$fault_pin getNet] getName]"
