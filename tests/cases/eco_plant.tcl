# Every cell along the ten worst setup paths that has a weaker size takes
# its weakest one, and the longest delay cells on the tightest hold paths at
# the fast corner become plain buffers. The nets of the changed cells are
# routed again and extracted, so the planted layout is routed clean and only
# its timing fails.
source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
read_db $::env(ECO_DATABASE)
read_constraints_after_tree
source $::env(RC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# cells of a path after its launching register, clock tree and registers apart
proc data_cells {path} {
  set block [ord::get_db_block]
  set cells {}
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set cell [get_property $pin instance]
    if {[$net getSigType] eq "CLOCK" || [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    lappend cells [get_full_name $cell]
  }
  return $cells
}

set weaker {}
foreach end [find_timing_paths -path_delay max -scenes slow -path_group clk -group_path_count 10 \
  -endpoint_path_count 1] {
  foreach name [data_cells [$end path]] {
    set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    if {[regexp {^(.*)_([0-9]+)$} $master -> kind size] && $size > 1 \
      && [llength [get_lib_cells -quiet */${kind}_1]]} {
      dict set weaker $name ${kind}_1
    }
  }
}

set faster {}
foreach end [find_timing_paths -path_delay min -scenes fast -path_group clk -group_path_count 200 \
  -endpoint_path_count 1] {
  foreach name [data_cells [$end path]] {
    set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    if {$master eq "sg13g2_dlygate4sd3_1"} {
      dict set faster $name sg13g2_buf_1
    }
  }
  if {[dict size $faster] >= 3} {
    break
  }
}

# the narrower cells stand where the old ones stood
remove_fillers
global_route -start_incremental
set touched {}
foreach {name master} [dict merge $weaker $faster] {
  puts "plant: $name [get_property [get_lib_cells -of_objects [get_cells $name]] name] -> $master"
  replace_cell [get_cells $name] [get_lib_cells */$master]
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -top_routing_layer $::env(TOP_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "plant: [dict size $weaker] cells weaker, [dict size $faster] delay cells faster,\
  [dict size $touched] nets routed again"

write_db $::env(ECO_PLANTED).odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_PLANTED).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_PLANTED).spef
}
puts [format "plant: setup %.3f ns, hold %.3f ns at slow and %.3f ns at fast" \
  [worst_slack_at max slow] [worst_slack_at min slow] [worst_slack_at min fast]]
report_tns
report_tns -min
