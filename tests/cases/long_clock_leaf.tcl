# One clk flop is moved to the core corner farthest from the buffer that
# drives its clock, so its clock net runs millimetres further than the tree
# built it.
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set flop [$block findInst {u_rst_sync_main.released$_DFF_PN0_}]
if {$flop eq "NULL"} {
  error "no flop u_rst_sync_main.released to move"
}

set driver ""
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "the clock of [$flop getName] has no driving cell"
}
lassign [$driver getLocation] x y

set core [$block getCoreArea]
set far_x [expr {$x - [$core xMin] > [$core xMax] - $x ? [$core xMin] : [$core xMax] - 20000}]
set far_y [expr {$y - [$core yMin] > [$core yMax] - $y ? [$core yMin] : [$core yMax] - 20000}]
$flop setLocation $far_x $far_y
$flop setPlacementStatus PLACED
puts "moved [$flop getName] to ($far_x, $far_y), away from [$driver getName] at ($x, $y)"
write_db $::env(CLOCK_BAD_DATABASE)
