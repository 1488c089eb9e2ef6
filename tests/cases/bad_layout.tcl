source flow/common.tcl
read_libraries
read_db $build/7_placed.odb
set block [ord::get_db_block]

# a macro turned upright
set macro [$block findInst u_cand_fifo.u_ram0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

# a cell off its supply
set cell [lindex [instances_matching u_kin.*] 0]
[$cell findITerm VDD] disconnect

write_db $build/bad_layout.odb
