# The buffer that drives the main reset synchronizer's clock is released
# from its hold and takes another size, and the worst lane path gets a bound
# of 1 ns, far below its delay. Each must stop the ECO.
set block [ord::get_db_block]
set flop [$block findInst {u_rst_sync_main.released$_DFF_PN0_}]
if {$flop eq "NULL"} {
  error "no flop u_rst_sync_main.released"
}
set driver ""
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set size [expr {[[$driver getMaster] getName] eq "sg13g2_buf_1" ? "sg13g2_buf_2" : "sg13g2_buf_1"}]
puts "bad edit: [$driver getName] [[$driver getMaster] getName] -> $size"
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster $size]

set worst [lindex [find_timing_paths -path_delay max -scenes slow -path_group clk] 0]
set from [get_property [get_property [$worst startpoint] instance] full_name]
set to [get_full_name [$worst pin]]
puts "bad edit: max delay 1.0 from $from to $to"
set_max_delay 1.0 -from [get_cells $from] -to [get_pins $to]
