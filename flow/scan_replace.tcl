set db [ord::get_db]
set block [ord::get_db_block]

set scan_master {}
foreach pair $::env(SCAN_PAIRS) {
  lassign [split $pair :] plain scan
  dict set scan_master $plain [$db findMaster $scan]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en for the scan enables"
}

# each flop is rebuilt under its own name, with every net on the pin of the
# same name, and its shift enable on scan_en
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_master $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $scan_master $plain] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced"

# clock gates keep their test enable on scan_en, through buffers and pairs
# of inverters
proc enable_source {net} {
  set inverted 0
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] kind]} {
      return ""
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inverted} {
    return ""
  }
  [lindex [$net getBTerms] 0] getName
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[enable_source [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
