# Held Metal2 over a spare gate's output left no place for a Via1 in the
# metal-only change of release 1.2, so while the router runs, Metal2 is kept
# off every unused spare output by a margin. The keep-outs are taken away
# again before the database is written.
proc spare_keepouts {} {
  set margin [dbu $::env(SPARE_OUTPUT_KEEPOUT)]
  if {$margin <= 0} {
    return {}
  }
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer Metal2]
  set keepouts {}
  foreach inst [instances_matching spare_g*] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] ne "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  puts "Metal2 kept off unused spare outputs: [llength $keepouts]"
  return $keepouts
}

proc remove_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
