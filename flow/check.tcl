source flow/common.tcl
set database $build/7_placed.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set constraints $::env(SDC_FUNC)
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}
read_libraries
read_db $database
read_sdc $constraints
set block [ord::get_db_block]
set failures {}

# constraints
# Every endpoint has a check and every clock pin a clock. The resets are
# bounded by set_max_delay alone, so a missing input delay is not judged.
with_output_to_variable gaps {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  lappend failures "constraints leave gaps"
}

# placement and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] is turned [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is off $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] layout checks failed"
}
puts "layout checks passed"
