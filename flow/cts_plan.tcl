source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
load_stage_corners 7_placed

set_routing_layers -signal $::env(ROUTING_LAYERS)
set reports $build/reports
set block [ord::get_db_block]

# The downstream region has done its work in global placement, and the
# legalizer would keep the lane band's clock buffers out of it.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# macro clocks early
# The macros' read data end the worst paths, so their clock pins are given
# a latency ahead of the registers, which the tree builds as skew.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend macro_pins "[$inst getName]/$name"
    }
  }
}
set_clock_latency -$::env(MACRO_CLOCK_ADVANCE) [get_pins $macro_pins]

# clock gates beside their registers
# The placer weighs no clock net, so a gate can stand by its enable logic far
# from the registers that it clocks. Each gate of the listed clock nets is
# moved to the centre of its registers and legalized there before the tree
# is built.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || [lsearch -exact $::env(GATES_BESIDE_REGISTERS) [[[$inst findITerm CLK] getNet] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend points [center [$iterm getInst]]
    }
  }
  if {![llength $points]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  incr gates_moved
}
detailed_placement
puts "clock gates moved to the centre of their registers: $gates_moved"

# clk spare flops beside ungated registers
# Scattered spare flops set the depth of the whole tree when the builder
# clusters them where they stand. Each one is therefore moved onto the
# nearest register of the ungated clk net for the build alone, so that it
# takes a slot in that register's leaf, and is put back afterwards.
set clock_registers {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match spare_* [$inst getName]]
      && ![string match sg13g2_*lgcp* [$master getName]]} {
    lappend clock_registers [list $inst {*}[center $inst]]
  }
}
set reach [dbu $::env(SPARE_CLOCK_REACH)]
set spare_clock_flops [instances_matching spare_g*_flop_clk]
set spare_places {}
set spare_own_leaves {}
foreach inst $spare_clock_flops {
  lassign [center $inst] x y
  set best ""
  foreach register $clock_registers {
    lassign $register other other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend spare_own_leaves $inst
    continue
  }
  dict set spare_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$best getName] \
    [$inst getPlacementStatus]]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[$best getLocation]
}
puts "clk spare flops placed beside registers for the build: [dict size $spare_places]"

# A spare flop with no ungated register in reach gets a leaf buffer of its
# own beside it, which the builder balances as it does a clock gate.
set buffer_master [[ord::get_db] findMaster $::env(SPARE_CLOCK_BUFFER)]
foreach inst $spare_own_leaves {
  regexp {spare_(g[0-9]+)_} [$inst getName] -> group
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_spare_$group]
  set leaf [odb::dbNet_create $block clknet_spare_$group]
  $leaf setSigType CLOCK
  set pin [$inst findITerm CLK]
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm X] connect $leaf
  $inst setDoNotTouch 0
  $pin connect $leaf
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  $buffer setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
global_connect
puts "clk spare flops with no register in reach, on a leaf buffer of their own: [llength $spare_own_leaves]"

# The ring_clk spare flops stay sinks of the builder, which stops on a
# dont_touch flop.
set spare_ring_flops [instances_matching spare_g*_flop_ring_clk]
foreach inst $spare_ring_flops {
  $inst setDoNotTouch 0
}

estimate_parasitics -placement
set cts_options $::env(CTS_OPTIONS)
run_hook cts
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$cts_options
foreach inst $spare_ring_flops {
  $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]

# spare flops back in their groups
foreach inst [lmap name [dict keys $spare_places] {$block findInst $name}] {
  lassign [dict get $spare_places [$inst getName]] x y orient register status
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setDoNotTouch 1
}

# leaf of each spare flop: a clock gate must not feed it, and its driver
# must stand within reach
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# A net is an ungated leaf or branch of clk when buffers and inverters alone
# lead back to the port, and it carries the clock true when the inverters
# on the way come in pairs.
proc ungated_true {net} {
  set seen 0
  set inverters 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "" || [incr seen] > 64} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    } elseif {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  expr {[[lindex [$net getBTerms] 0] getName] eq "clk" && $inverters % 2 == 0}
}

set channel [open $reports/spare_clock_leaves.txt w]
foreach inst $spare_clock_flops {
  set net [[$inst findITerm CLK] getNet]
  set driver [clock_driver $net]
  lassign [center $inst] x y
  lassign [center [$driver getInst]] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set beside [expr {[dict exists $spare_places [$inst getName]] \
    ? [lindex [dict get $spare_places [$inst getName]] 3] : "own"}]
  puts $channel [format "%s %s %s %.1f %s" [$inst getName] [$net getName] [[$driver getInst] getName] \
    [microns $distance] $beside]
  if {![ungated_true $net]} {
    error "[$inst getName] hangs on [$net getName], which a clock gate or an odd number of inverters feeds"
  }
}
close $channel
puts "clk spare flops on ungated leaves within reach: [llength $spare_clock_flops]"

# The chip top balanced its tree to the mean clk insertion of release 1.2,
# which the shallower tree undercuts, so a chain of buffers at the root
# takes up the difference.
set root [[$block findBTerm clk] getBBox]
set chain_x [expr {[microns [$root xMax]] + 10}]
set chain_y [expr {[microns [$root yMax]] + 10}]
for {set stage 0} {$stage < $::env(CLOCK_ROOT_STAGES)} {incr stage} {
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net clk \
    -location [list $chain_x [expr {$chain_y + 5 * $stage}]] -buffer_name clkbuf_root_$stage \
    -net_name clknet_root_$stage]
}
foreach net [$block getNets] {
  if {[string match clknet_root_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
global_connect

detailed_placement
check_placement
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
report_clock_sinks $reports/cts_clock.txt

save_stage 8_cts
