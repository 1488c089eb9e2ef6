source flow/common.tcl
load_stage 5_global

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set ring_chains $::env(SCAN_RING_CHAINS)
set band [dbu $::env(SCAN_BAND)]
set core_bottom [[$block getCoreArea] yMin]

# clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# scan flops of each clock, in a serpentine over bands of the core
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "flop [$inst getName] has no clock port behind it ($clock)"
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - $core_bottom) / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $along [$inst getName] $inst]
}

# The ring_clk flops take the last chains and the clk flops the others, so a
# chain never mixes the two clocks.
set plan [list clk 0 [expr {$chains - $ring_chains}] ring_clk [expr {$chains - $ring_chains}] $ring_chains]
foreach {clock first count} $plan {
  set ordered [lsort -integer -index 1 [dict get $flops $clock]]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set stop [expr {($chain + 1) * $total / $count}]
    set members [lmap entry [lrange $ordered $start [expr {$stop - 1}]] {lindex $entry 3}]
    if {[llength $members] > $max_length} {
      error "chain [expr {$first + $chain}] would hold [llength $members] flops"
    }

    # A chain never ends on a synchronizer flop, so that no synchronizer
    # stage drives a port, where its first stage could pass on a metastable
    # value.
    set last [expr {[llength $members] - 1}]
    set end $last
    while {$end >= 0 && [string match {*u_*sync*} [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain [expr {$first + $chain}] holds synchronizers only"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    dict set stitched [expr {$first + $chain}] $members
  }
}

# wiring
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $q connect $net
  }
  return $net
}

dict for {chain members} $stitched {
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set scan_out [$block findNet "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port net for chain $chain"
  }

  # the rtl ties each scan output low until the chains exist
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    } else {
      error "scan_out\[$chain\] is driven by [$tie getName]"
    }
  }

  set previous $scan_in
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  # the port takes the chain through a buffer of its own, so that the last
  # flop's functional readers stay on their net
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "chain $chain: [llength $members] flops, ends at [$last getName]"
}

save_stage 6_scan
