# Planted fault of the checks of the stages that edit the routed database
# with the clock tree held (power recovery, clock balance): one buffer of
# the clk tree that the stage did not resize takes the next larger buffer,
# and one spare buffer takes sg13g2_buf_8. The stage must fail on both.
set fault_db [ord::get_db]
set fault_done {}
set fault_skip [expr {[info exists resized] ? [dict keys $resized] : {}}]
set fault_next {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach fault_net [lsort [lmap fault_n [[ord::get_db_block] getNets] {$fault_n getName}]] {
  set fault_netobj [[ord::get_db_block] findNet $fault_net]
  if {[$fault_netobj getSigType] ne "CLOCK" || ![string match clk* [$fault_netobj getName]]} {
    continue
  }
  foreach fault_iterm [$fault_netobj getITerms] {
    set fault_inst [$fault_iterm getInst]
    set fault_master [[$fault_inst getMaster] getName]
    if {[$fault_iterm isOutputSignal] && [dict exists $fault_next $fault_master] && [$fault_inst getName] ni $fault_skip} {
      $fault_inst swapMaster [$fault_db findMaster [dict get $fault_next $fault_master]]
      lappend fault_done "clock buffer [$fault_inst getName] from $fault_master to [dict get $fault_next $fault_master]"
      break
    }
  }
  if {[llength $fault_done]} {
    break
  }
}
set fault_inst [[ord::get_db_block] findInst spare_g01_buf_0]
$fault_inst setDoNotTouch 0
$fault_inst swapMaster [$fault_db findMaster sg13g2_buf_8]
$fault_inst setDoNotTouch 1
lappend fault_done "spare [$fault_inst getName] to sg13g2_buf_8"
if {[llength $fault_done] != 2} {
  error "planted fault found no clock buffer to resize"
}
puts "planted fault: [join $fault_done {, }]"
