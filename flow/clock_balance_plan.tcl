# Plan of the clock balance, in the static timer on the libraries of every
# corner and the database ahead of the balance extracted as sign-off
# extracts it. It resizes buffers of one clock's tree, one step at a time,
# and writes the sizes that it keeps for the layout stage to apply.
set out $::env(BALANCE_DIR)
set corners {slow typ fast}
set clock $::env(BALANCE_CLOCK)
set ladder $::env(BALANCE_SIZES)

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

define_corners {*}$corners
foreach corner $corners {
  set goal $::env(BALANCE_MAX_SKEW_[string toupper $corner])
  if {![string is double -strict $goal] || $goal <= 0} {
    stop "goal of the $corner corner is not a positive number: $goal"
  }
  dict set goals $corner $goal
  if {![llength $::env(BALANCE_LIBS_$corner)]} {
    stop "no Liberty file for the $corner corner"
  }
  foreach lib $::env(BALANCE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $out/input.v
link_design $::env(TOP)
foreach corner $corners {
  read_spef -corner $corner $out/input_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# skew is a figure of the tree itself
unset_timing_derate

# the clock's register sinks; clock gate inputs are nodes of the tree
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match $::env(BALANCE_GATE_CELL) [get_property $cell ref_name]]} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  stop "$clock has no register sinks"
}
puts "$clock register sinks: [llength $sinks]"

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 5 [get_full_name $pin]]
  if {![regexp "\\($::clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stop "no rising arrival of $::clock at [get_full_name $pin] at $corner: $text"
  }
  return $late
}

# Skew at each corner as a share of its goal. Returns the largest share with
# the earliest and latest sink of the corner that sets it, and the skews.
proc spread {} {
  set worst ""
  set skews [dict create]
  foreach corner $::corners {
    set first ""
    set last ""
    foreach pin $::sinks {
      set time [arrival $pin $corner]
      if {$first eq "" || $time < [lindex $first 1]} {
        set first [list $pin $time]
      }
      if {$last eq "" || $time > [lindex $last 1]} {
        set last [list $pin $time]
      }
    }
    set skew [expr {[lindex $last 1] - [lindex $first 1]}]
    dict set skews $corner $skew
    set share [expr {$skew / [dict get $::goals $corner]}]
    if {$worst eq "" || $share > [lindex $worst 0]} {
      set worst [list $share [lindex $first 0] [lindex $last 0]]
    }
  }
  lappend worst $skews
}

# buffers of the size ladder from a sink up to the clock port, through
# clock gates, leaf first
proc ladder_buffers {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in $::ladder} {
      lappend found $cell
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    } elseif {[string match $::env(BALANCE_GATE_CELL) $master]} {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
    } else {
      break
    }
  }
  return $found
}

proc skew_text {skews} {
  join [lmap corner $::corners {format "%s %.4f" $corner [dict get $skews $corner]}] ", "
}

set slews_before [sta::max_slew_violation_count]
lassign [spread] share first last skews
set log [open $out/plan_rounds.txt w]
puts $log [format "start: %s ns, %.3f of the goal, earliest %s, latest %s" [skew_text $skews] $share \
  [get_full_name $first] [get_full_name $last]]
set start_skews $skews
set start_share $share

# Each round tries the next smaller size on each buffer above the earliest
# sink and the next larger one on each buffer above the latest sink, at the
# corner whose skew is the largest share of its goal, and keeps the change
# that lowers that share most without a new slew miss. It stops once every
# corner meets its goal or when no change lowers the share.
set plan [dict create]
for {set round 1} {$round <= $::env(BALANCE_MAX_ROUNDS) && $share > 1.0} {incr round} {
  set best ""
  foreach {pin step} [list $first -1 $last 1] {
    foreach cell [ladder_buffers $pin] {
      set master [get_property $cell ref_name]
      set index [expr {[lsearch -exact $ladder $master] + $step}]
      if {$index < 0 || $index >= [llength $ladder]} {
        continue
      }
      set name [get_full_name $cell]
      replace_cell $cell [lindex $ladder $index]
      lassign [spread] trial trial_first trial_last trial_skews
      set trial_slews [sta::max_slew_violation_count]
      replace_cell $cell $master
      puts $log [format "round %d: %s %s -> %s gives %s ns, %.3f of the goal, slew misses %d" $round $name \
        $master [lindex $ladder $index] [skew_text $trial_skews] $trial $trial_slews]
      if {$trial < $share - 0.005 && $trial_slews <= $slews_before && ($best eq "" || $trial < [lindex $best 2])} {
        set best [list $cell [lindex $ladder $index] $trial $trial_first $trial_last $trial_skews]
      }
    }
  }
  if {$best eq ""} {
    puts $log "round $round: no size lowers the share"
    break
  }
  lassign $best cell master share first last skews
  replace_cell $cell $master
  dict set plan [get_full_name $cell] $master
  puts $log [format "round %d: kept %s as %s, %s ns, %.3f of the goal" $round [get_full_name $cell] $master \
    [skew_text $skews] $share]
}
close $log

set channel [open $out/plan.txt w]
puts $channel "# written by flow/clock_balance_plan.tcl: instance and its new cell"
puts $channel [format "# %s skew before: %s ns; planned: %s ns" $clock [skew_text $start_skews] [skew_text $skews]]
dict for {name master} $plan {
  puts $channel [list $name $master]
}
close $channel
puts [format "%s skew before: %s ns (%.3f of the goal); planned with %d resized: %s ns (%.3f)" $clock \
  [skew_text $start_skews] $start_share [dict size $plan] [skew_text $skews] $share]
